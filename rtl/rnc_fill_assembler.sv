// ============================================================================
// rnc_fill_assembler.sv : inbound packet decoder and fill buffer
// ============================================================================

module rnc_fill_assembler
  import rnc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // inbound FIFO read side
  input  logic                 fifo_valid,
  input  logic [FLIT_W:0]      fifo_data,
  output logic                 fifo_pop,

  // register 0 epoch
  input  logic [EPOCH_W-1:0]   epoch,

  // fill broadcast
  output logic [NUM_BANKS-1:0] fill_valid,
  input  logic [NUM_BANKS-1:0] fill_ready,
  output logic [MT_W-1:0]      fill_index,
  output logic [GEN_W-1:0]     fill_gen,
  output logic [PTR_W-1:0]     fill_ptr,
  output logic [NODE_W-1:0]    fill_node,

  // register write
  output logic                 cfg_write,
  output logic [3:0]           cfg_register,
  output logic [15:0]          cfg_data
);

  localparam int         WORDS     = NODE_W / FLIT_W;
  localparam logic [2:0] ALL_WORDS = 3'(WORDS);

  logic                    first;
  logic [FLIT_W-1:0]       flit;
  logic [1:0]              flit_type;
  logic                    offer_taken;
  logic                    room;
  logic                    take_first;
  logic                    take_header;
  logic                    take_config;
  logic                    take_data;
  logic [WORDS-1:0]        word_load;
  logic                    complete;
  logic                    framed_q;
  logic [2:0]              words_left_q;
  logic                    keep_q;
  logic [NUM_BANKS-1:0]    offer_q;
  logic                    header_clk;
  logic [WORDS-1:0]        word_clk;
  logic [2:0]              bank_q;
  logic [MT_W-1:0]         index_q;
  logic [GEN_W-1:0]        gen_q;
  logic [PTR_W-1:0]        ptr_q;
  logic [WORDS-1:0][FLIT_W-1:0] word_q;
  logic                    cfg_write_q;
  logic [3:0]              cfg_register_q;
  logic [15:0]             cfg_data_q;

  // flit decode
  assign first     = fifo_data[FLIT_W];
  assign flit      = fifo_data[FLIT_W-1:0];
  assign flit_type = flit[F_TYPE_HI:F_TYPE_LO];

  // The decoder waits while a fill is offered, and takes the next flit in
  // the cycle in which a bank accepts it.
  assign offer_taken = (offer_q & fill_ready) != '0;
  assign room        = (offer_q == '0) | offer_taken;
  assign fifo_pop    = fifo_valid & room;

  assign take_first  = fifo_pop & first;
  assign take_header = take_first & (flit_type == FLIT_FILL);
  assign take_config = take_first & (flit_type == FLIT_CONFIG);
  assign take_data   = fifo_pop & ~first & framed_q & (words_left_q != '0);
  assign complete    = take_data & (words_left_q == 3'd1) & keep_q;

  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      word_load[k] = take_data & (words_left_q == ALL_WORDS - 3'(k));
    end
  end

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  // After either reset every flit is dropped until a marked first flit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framed_q     <= 1'b0;
      words_left_q <= '0;
      keep_q       <= 1'b0;
      offer_q      <= '0;
      cfg_write_q  <= 1'b0;
    end else begin
      if (take_first) begin
        framed_q <= 1'b1;
      end

      if (take_header) begin
        words_left_q <= ALL_WORDS;
      end else if (take_first) begin
        words_left_q <= '0;
      end else if (take_data) begin
        words_left_q <= words_left_q - 3'd1;
      end

      if (take_header) begin
        keep_q <= flit[F_EPOCH_HI:F_EPOCH_LO] == epoch;
      end

      if (complete) begin
        offer_q <= NUM_BANKS'(1) << bank_q;
      end else if (offer_taken) begin
        offer_q <= '0;
      end

      cfg_write_q <= take_config;
    end
  end

  // --------------------------------------------------------------------------
  // Fill buffer
  // --------------------------------------------------------------------------

  rnc_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (take_header),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    bank_q  <= flit[F_BANK_HI:F_BANK_LO];
    index_q <= flit[F_INDEX_HI:F_INDEX_LO];
    gen_q   <= flit[F_GEN_HI:F_GEN_LO];
    ptr_q   <= flit[F_PTR_HI:F_PTR_LO];
  end

  for (genvar k = 0; k < WORDS; k++) begin : g_word
    logic [FLIT_W-1:0] data_q;

    rnc_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_load[k]),
      .scan_en   (scan_en),
      .gated_clk (word_clk[k])
    );

    always_ff @(posedge word_clk[k]) begin
      data_q <= flit;
    end

    assign word_q[k] = data_q;
  end

  assign fill_valid = offer_q & {NUM_BANKS{rst_n}};
  assign fill_index = index_q;
  assign fill_gen   = gen_q;
  assign fill_ptr   = ptr_q;
  assign fill_node  = word_q;

  // --------------------------------------------------------------------------
  // Register write
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (take_config) begin
      cfg_register_q <= flit[F_REG_HI:F_REG_LO];
      cfg_data_q     <= flit[F_DATA_HI:F_DATA_LO];
    end
  end

  assign cfg_write    = cfg_write_q;
  assign cfg_register = cfg_register_q;
  assign cfg_data     = cfg_data_q;

  // checks
  a_one_offer : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(offer_q));

  a_no_fill_in_reset : assert property (@(posedge clk)
    (fill_valid & fill_ready) != '0 |-> rst_n);

endmodule
