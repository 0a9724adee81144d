// Logic of release 2.3's ECO on release 2.2's routed layout
//
// mend/rtl.patch, as cells added to the 2.2 layout: synthesis maps this
// module alone, and the ECO stage places its cells and wires its ports to the
// nets and pins that mend/eco23.txt names. Every register of the layout is a
// scan flop with an inverted output, so the register values come in as QN.
module cmp_mend23_eco (
    // cmp_cache
    input  logic        send_old,     // the send term, which spends a credit and loads l2_req_addr
    input  logic        reset_q_n,    // u_cache.reset_q, inverted
    output logic        send_new,     // send qualified with !reset_q
    output logic        send_new_n,
    // cmp_walker
    input  logic [23:0] bits_out_n,   // u_walker.bits_out, inverted
    input  logic [19:0] tgt_len_n,    // u_command.op_tgt_len, inverted
    input  logic        finish,       // FINISH with no symbol held, out of reset (pack_end's next value)
    input  logic        flush_due,    // walk_status == DONE && !op_more, out of reset
    input  logic        status1_next, // walk_status[1]'s next value in release 2.2
    output logic        flush_go,     // pack_flush's next value in FINISH
    output logic        status1_new   // walk_status[1]'s next value: TARGET_FULL where the flush has no room
);

    logic [23:0] bits_out;
    logic [19:0] tgt_len;
    logic        flush_room;

    assign send_new = send_old && reset_q_n;
    assign send_new_n = !send_new;

    // The padded byte needs a free target byte unless the bits end on a byte boundary
    assign bits_out = ~bits_out_n;
    assign tgt_len = ~tgt_len_n;
    assign flush_room = bits_out[2:0] == 3'd0 || bits_out[23:3] < {1'b0, tgt_len};
    assign flush_go = flush_due && flush_room;
    assign status1_new = status1_next || (finish && flush_due && !flush_room);

endmodule
