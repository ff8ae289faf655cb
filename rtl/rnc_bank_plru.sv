// ============================================================================
// rnc_bank_plru.sv : tree pseudo-LRU and victim choice
// ============================================================================

module rnc_bank_plru
  import rnc_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,

  // stage I read
  input  logic [SET_W-1:0] lookup_set,

  // stage T update
  input  logic             touch,
  input  logic             clear,
  input  logic [SET_W-1:0] update_set,
  input  logic [1:0]       touch_way,

  // stage T victim
  input  logic [WAYS-1:0]  reserved,
  output logic [1:0]       victim_way,
  output logic             victim_ok
);

  // Bit 0 picks the half (1 for ways 2 and 3), bit 1 the way within ways 0
  // and 1, bit 2 the way within ways 2 and 3. Every bit points at the victim.
  logic [2:0]       set_bits [SETS];
  logic [2:0]       lookup_bits;
  logic [2:0]       t_bits_q;

  logic             write_root;
  logic             write_low;
  logic             write_high;
  logic             root_value;
  logic             pair_value;

  logic             late_root_q;
  logic             late_low_q;
  logic             late_high_q;
  logic             late_root_value_q;
  logic             late_pair_value_q;
  logic [SET_W-1:0] late_set_q;

  // update: point away from the used way, or clear on a sweep
  assign write_root = touch | clear;
  assign write_low  = clear | (touch & ~touch_way[1]);
  assign write_high = clear | (touch & touch_way[1]);
  assign root_value = ~clear & ~touch_way[1];
  assign pair_value = ~clear & ~touch_way[0];

  // The array is written one cycle after stage T, so the tag hit drives a
  // few flip-flops instead of the write enables of every set.
  always_ff @(posedge clk) begin
    late_root_q       <= write_root;
    late_low_q        <= write_low;
    late_high_q       <= write_high;
    late_root_value_q <= root_value;
    late_pair_value_q <= pair_value;
    late_set_q        <= update_set;
  end

  // set groups
  // Every update writes the root bit, so the root flag alone opens the gate
  // of the written set's group, and the group's sets decode only the low
  // bits of the set.
  localparam int GROUP_SETS = 8;

  for (genvar group = 0; group < SETS / GROUP_SETS; group++) begin : g_group
    logic       group_clk;
    logic [2:0] bits_q [GROUP_SETS];

    rnc_clock_gate u_gate (
      .clk       (clk),
      .enable    (late_root_q & (late_set_q[SET_W-1:3] == (SET_W-3)'(group))),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int set = 0; set < GROUP_SETS; set++) begin
        if (late_set_q[2:0] == 3'(set)) begin
          bits_q[set][0] <= late_root_value_q;
          if (late_low_q) begin
            bits_q[set][1] <= late_pair_value_q;
          end
          if (late_high_q) begin
            bits_q[set][2] <= late_pair_value_q;
          end
        end
      end
    end

    for (genvar set = 0; set < GROUP_SETS; set++) begin : g_set
      assign set_bits[GROUP_SETS*group + set] = bits_q[set];
    end
  end

  // stage I read, with bypass of the delayed write and then of stage T
  always_comb begin
    lookup_bits = set_bits[lookup_set];
    if (late_set_q == lookup_set) begin
      if (late_root_q) begin
        lookup_bits[0] = late_root_value_q;
      end
      if (late_low_q) begin
        lookup_bits[1] = late_pair_value_q;
      end
      if (late_high_q) begin
        lookup_bits[2] = late_pair_value_q;
      end
    end
    if (update_set == lookup_set) begin
      if (write_root) begin
        lookup_bits[0] = root_value;
      end
      if (write_low) begin
        lookup_bits[1] = pair_value;
      end
      if (write_high) begin
        lookup_bits[2] = pair_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    t_bits_q <= lookup_bits;
  end

  // victim descent
  // Each node follows its bit unless every way below that side is reserved.
  logic low_full;
  logic high_full;
  logic go_high;
  logic pair_bit;
  logic pair_low_reserved;
  logic pair_high_reserved;
  logic pick_high;

  assign low_full           = reserved[0] & reserved[1];
  assign high_full          = reserved[2] & reserved[3];
  assign go_high            = t_bits_q[0] ? ~high_full : low_full;
  assign pair_bit           = go_high ? t_bits_q[2] : t_bits_q[1];
  assign pair_low_reserved  = go_high ? reserved[2] : reserved[0];
  assign pair_high_reserved = go_high ? reserved[3] : reserved[1];
  assign pick_high          = pair_bit ? ~pair_high_reserved : pair_low_reserved;

  assign victim_way = {go_high, pick_high};
  assign victim_ok  = ~(low_full & high_full);

endmodule
