// ============================================================================
// rnc_tb_walker.sv : walker port driver and response checker
// ============================================================================

`timescale 1ns/1ps

module rnc_tb_walker
  import rnc_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  int           walk_step,
  input  longint       cycle,
  input  int           ack_count,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [35:0]  req_ptr,
  output logic [15:0]  req_tag,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [255:0] rsp_node,
  input  logic [15:0]  rsp_tag,

  output logic         done,
  output logic         gate_done,
  output int           accepted,
  output int           responded,
  output int           lost,
  output int           errors,
  output int           load_accepted,
  output logic         load_finished,
  output int           trigger_count,
  output int           first_cycle_count,
  output int           latency_min,
  output int           latency_max,
  output int           latency_count,
  output int           burst_count,
  output int           ack_first_count,
  output longint       ack_first_cycle,
  output int           ack_wait_max
);

  // ==========================================================================
  // Case files
  // ==========================================================================

  request_t requests [MAX_REQUESTS];
  step_t    steps    [MAX_STEPS];
  string    test_name;

  initial begin
    for (int n = 0; n < MAX_REQUESTS; n++)
      requests[n] = '1;
    for (int n = 0; n < MAX_STEPS; n++)
      steps[n] = '1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    $readmemh({"tests/cases/", test_name, ".requests.hex"}, requests);
    $readmemh({"tests/cases/", test_name, ".steps.hex"}, steps);
  end

  // ==========================================================================
  // Port state
  // ==========================================================================

  int          current_step   = -1;
  int          next_index     = -1;
  int          gap_left       = 0;
  int          presented      = -1;
  int          gate_left      = 0;
  int          load_left      = 0;
  int          stall_left     = 0;
  int          ready_percent  = 100;
  int          valid_percent  = 100;
  bit          in_reset       = 1'b1;
  bit          last_burst     = 1'b0;
  longint      last_burst_cycle = 0;
  bit          held_valid     = 1'b0;
  logic [15:0] held_tag       = '0;
  logic [255:0] held_node     = '0;
  bit          ack_wait       = 1'b0;
  int          ack_base       = 0;
  longint      ack_cycle      = 0;

  int          outstanding [logic [15:0]];
  longint      accept_cycle [logic [15:0]];
  bit          sampled      [logic [15:0]];

  initial begin
    req_valid         = 1'b0;
    req_ptr           = '0;
    req_tag           = '0;
    rsp_ready         = 1'b0;
    done              = 1'b1;
    gate_done         = 1'b1;
    accepted          = 0;
    responded         = 0;
    lost              = 0;
    errors            = 0;
    load_accepted     = 0;
    load_finished     = 1'b0;
    trigger_count     = 0;
    first_cycle_count = 0;
    latency_min       = 1 << 30;
    latency_max       = 0;
    latency_count     = 0;
    burst_count       = 0;
    ack_first_count   = 0;
    ack_first_cycle   = -1;
    ack_wait_max      = 0;
  end

  function automatic bit belongs(input int index);
    return requests[index].step == 16'(current_step) && int'(requests[index].port) == PORT;
  endfunction

  function automatic int find_next(input int from);
    for (int n = from; n < MAX_REQUESTS && requests[n].step != END_REQUEST; n++)
      if (belongs(n))
        return n;
    return -1;
  endfunction

  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR %0t port %0d: %s", $time, PORT, text);
  endtask

  // ==========================================================================
  // Driver and checker
  // ==========================================================================

  always @(posedge core_clk) begin : agent
    int     index;
    longint latency;

    // core reset: the walker cluster is reset with the block
    if (!core_rst_n) begin
      if (outstanding.num() > 0)
        lost <= lost + outstanding.num();
      outstanding.delete();
      accept_cycle.delete();
      sampled.delete();
      held_valid = 1'b0;
      last_burst = 1'b0;
      in_reset   = 1'b1;
      gap_left   = 0;
      rsp_ready <= 1'b0;
    end

    // new step
    if (walk_step != current_step) begin
      current_step = walk_step;
      next_index   = find_next(0);
      gap_left     = next_index >= 0 ? int'(requests[next_index].gap) : 0;
      gate_left    = 0;
      load_left    = 0;
      for (int n = next_index; n >= 0 && n < MAX_REQUESTS && requests[n].step != END_REQUEST; n++)
        if (belongs(n)) begin
          gate_left += requests[n].flags[R_GATE];
          load_left += requests[n].flags[R_LOAD];
        end
      load_finished <= 1'b0;
      valid_percent = int'(steps[current_step].valid_pct);
      ready_percent = int'(steps[current_step].ready_pct[8*PORT +: 8]);
      stall_left    = int'(steps[current_step].stall_port) == PORT
                    ? int'(steps[current_step].stall_cycles) : 0;
      ack_wait      = next_index >= 0 && requests[next_index].flags[R_AFTER_ACK];
      ack_base      = ack_count;
    end

    if (core_rst_n) begin

      // first cycle after a core reset
      if (in_reset) begin
        in_reset = 1'b0;
        if (req_valid)
          first_cycle_count <= first_cycle_count + 1;
      end

      // responses
      if (rsp_valid) begin
        if (!outstanding.exists(rsp_tag)) begin
          if (!sampled.exists(rsp_tag))
            fail($sformatf("response with tag %h that no accepted walk has", rsp_tag));
          sampled[rsp_tag] = 1'b1;
        end else if (accept_cycle.exists(rsp_tag)) begin
          latency = cycle - accept_cycle[rsp_tag];
          accept_cycle.delete(rsp_tag);
          latency_count <= latency_count + 1;
          if (int'(latency) < latency_min) latency_min <= int'(latency);
          if (int'(latency) > latency_max) latency_max <= int'(latency);
          if (latency > 6)
            fail($sformatf("uncontended hit took %0d cycles, tag %h", latency, rsp_tag));
        end
        if (held_valid && (rsp_tag != held_tag || rsp_node != held_node))
          fail($sformatf("response changed while not taken, tag %h then %h", held_tag, rsp_tag));
      end else if (held_valid) begin
        fail($sformatf("response valid fell before it was taken, tag %h", held_tag));
      end
      held_valid = rsp_valid && !rsp_ready;
      held_tag   = rsp_tag;
      held_node  = rsp_node;
      if (rsp_valid && rsp_ready && outstanding.exists(rsp_tag)) begin
        index = outstanding[rsp_tag];
        if (rsp_node !== requests[index].node)
          fail($sformatf("tag %h ptr %h version %0d: node %h, expected %h", rsp_tag,
                         requests[index].ptr, requests[index].version, rsp_node,
                         requests[index].node));
        outstanding.delete(rsp_tag);
        accept_cycle.delete(rsp_tag);
        responded <= responded + 1;
      end else if (rsp_valid && rsp_ready && sampled.exists(rsp_tag)) begin
        sampled.delete(rsp_tag);
      end

      // request accepted
      if (req_valid && req_ready && presented >= 0) begin
        index = presented;
        if (outstanding.exists(requests[index].tag))
          fail($sformatf("tag %h reused while outstanding", requests[index].tag));
        outstanding[requests[index].tag] = index;
        if (requests[index].flags[R_PROBE])
          accept_cycle[requests[index].tag] = cycle;
        if (requests[index].flags[R_BURST]) begin
          if (last_burst && cycle != last_burst_cycle + 1)
            fail($sformatf("back-to-back hit accepted %0d cycles after the one before",
                           cycle - last_burst_cycle));
          burst_count <= burst_count + 1;
        end
        last_burst       = requests[index].flags[R_BURST];
        last_burst_cycle = cycle;
        if (requests[index].flags[R_TRIGGER])
          trigger_count <= trigger_count + 1;
        if (requests[index].flags[R_AFTER_ACK] && cycle - ack_cycle - 1 > longint'(ack_wait_max))
          ack_wait_max <= int'(cycle - ack_cycle - 1);
        if (requests[index].flags[R_GATE])
          gate_left--;
        if (requests[index].flags[R_LOAD]) begin
          load_accepted <= load_accepted + 1;
          load_left--;
          if (load_left == 0)
            load_finished <= 1'b1;
        end
        accepted <= accepted + 1;
        presented = -1;
        next_index = find_next(next_index + 1);
        gap_left   = next_index >= 0 ? int'(requests[next_index].gap) : 0;
      end
    end

    // A request held for the acknowledge is presented at the first edge
    // after the home chip has taken the acknowledge flit.
    if (core_rst_n && ack_wait && ack_count != ack_base) begin
      ack_wait = 1'b0;
      if (presented < 0 && next_index >= 0) begin
        presented = next_index;
        ack_cycle = cycle;
        ack_first_count <= ack_first_count + 1;
        ack_first_cycle <= cycle;
      end
    end

    // next request; valid never looks at ready
    if (presented < 0 && next_index >= 0 && !ack_wait) begin
      if (!core_rst_n || gap_left == 0) begin
        if (!core_rst_n || chance(valid_percent))
          presented = next_index;
      end else begin
        gap_left--;
      end
    end
    req_valid <= presented >= 0;
    if (presented >= 0) begin
      req_ptr <= requests[presented].ptr;
      req_tag <= requests[presented].tag;
    end

    // response ready
    if (core_rst_n) begin
      if (stall_left > 0) begin
        stall_left--;
        rsp_ready <= 1'b0;
      end else begin
        rsp_ready <= chance(ready_percent);
      end
    end

    done      <= presented < 0 && next_index < 0 && outstanding.num() == 0;
    gate_done <= gate_left == 0;
  end

endmodule
