  // Input buffer lemmas

  // A word that may differ is not read before a whole frame has rewritten it:
  // the sequencer is idle and not starting, and a clean frame being loaded has
  // not passed the word's index. The index of a word puts the bank's parity in bit 0.
  function automatic logic unread(input logic [7:0] word, input logic bank);
    unread = gold_u_sequencer_phase == 2'd0 && !gold_u_status_start &&
             (!gold_u_load_open || gold_u_load_damaged || gold_u_load_count <= {word, ^word ^ bank});
  endfunction

  always @* begin
    if (u_buffers_u_inbuf_r0_b0_differs) unread_r0_b0: assert (unread(u_buffers_u_inbuf_r0_b0_word, 1'b0));
    if (u_buffers_u_inbuf_r1_b0_differs) unread_r1_b0: assert (unread(u_buffers_u_inbuf_r1_b0_word, 1'b0));
    if (u_buffers_u_inbuf_r0_b1_differs) unread_r0_b1: assert (unread(u_buffers_u_inbuf_r0_b1_word, 1'b1));
    if (u_buffers_u_inbuf_r1_b1_differs) unread_r1_b1: assert (unread(u_buffers_u_inbuf_r1_b1_word, 1'b1));
  end
