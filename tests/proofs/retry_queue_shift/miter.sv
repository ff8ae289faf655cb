// ============================================================================
// miter.sv : retry queue against its mutant, outputs compared
// ============================================================================

module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_slot,
  input  logic        push_in,
  input  logic [35:0] push_ptr,
  input  logic [15:0] push_tag,
  input  logic [7:0]  push_bank,
  input  logic        pop_in
);

  // legal port sequences
  // The port pushes a retry only in a due walker slot, where it holds a
  // retry credit and so the queue has room, and pops only a valid head. The
  // free inputs are narrowed to such sequences here, so that the proof needs
  // no assumption.
  logic [2:0] count_q = '0;
  logic       push;
  logic       pop;

  assign pop  = pop_in & (count_q != 3'd0);
  assign push = push_in & write_slot & ((count_q - 3'(pop)) < 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_q <= '0;
    else
      count_q <= count_q + 3'(push) - 3'(pop);
  end

  // design and mutant
  logic        valid  [2];
  logic        select [2];
  logic [35:0] ptr    [2];
  logic [15:0] tag    [2];
  logic [7:0]  bank   [2];

  rnc_retry_queue u_design (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .write_slot  (write_slot),
    .push        (push),
    .push_ptr    (push_ptr),
    .push_tag    (push_tag),
    .push_bank   (push_bank),
    .head_valid  (valid[0]),
    .head_select (select[0]),
    .head_ptr    (ptr[0]),
    .head_tag    (tag[0]),
    .head_bank   (bank[0]),
    .head_pop    (pop)
  );

  rnc_retry_queue_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .write_slot  (write_slot),
    .push        (push),
    .push_ptr    (push_ptr),
    .push_tag    (push_tag),
    .push_bank   (push_bank),
    .head_valid  (valid[1]),
    .head_select (select[1]),
    .head_ptr    (ptr[1]),
    .head_tag    (tag[1]),
    .head_bank   (bank[1]),
    .head_pop    (pop)
  );

  // every output in every cycle
  always_comb begin
    assert (valid[0] == valid[1]);
    assert (select[0] == select[1]);
    assert (ptr[0] == ptr[1]);
    assert (tag[0] == tag[1]);
    assert (bank[0] == bank[1]);
  end

endmodule
