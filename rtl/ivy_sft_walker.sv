// ============================================================================
// ivy_sft_walker.sv : aging walker, epoch and stash retry
// ============================================================================

module ivy_sft_walker
  import ivy_sft_pkg::*;
#(
  parameter int STASH_DEPTH = 16
) (
  input  logic                        clk,
  input  logic                        rst,

  // control
  input  logic                        aging_enable,
  input  logic [31:0]                 epoch_cycles,
  input  logic [3:0]                  idle_epochs,
  input  logic [STASH_DEPTH-1:0]      stash_valid,
  input  logic                        relocation_busy,

  // S3 slots
  output logic                        forced_request,
  output logic                        step_request,
  output logic                        step_is_retry,
  input  logic                        forced_grant,
  input  logic                        step_grant,
  output logic [7:0]                  sweep_index,
  output logic [STASH_DEPTH-1:0]      retry_select,

  // status
  output logic [3:0]                  epoch,
  output logic [3:0]                  idle_limit,
  output logic                        sweep_done
);

  logic                        local_reset;
  logic [31:0]                 cycles;
  logic                        due;
  logic                        advance;
  logic [5:0]                  slot_count;
  logic                        forced_pending;
  logic                        sweep_wanted;
  logic                        retry_wanted;
  logic                        retry_turn;
  logic                        sweep_grant;
  logic [STASH_INDEX_BITS-1:0] retry_pointer;
  logic [STASH_INDEX_BITS-1:0] next_pointer;
  logic [STASH_DEPTH-1:0]      upper;
  logic [STASH_DEPTH-1:0]      candidates;
  logic [STASH_DEPTH-1:0]      pick;
  logic [STASH_INDEX_BITS-1:0] pick_index;
  logic [STASH_INDEX_BITS-1:0] retry_index;

  always_ff @(posedge clk)
    local_reset <= rst;

  // --------------------------------------------------------------------------
  // Epoch
  // --------------------------------------------------------------------------
  // EPOCH_CYCLES = 0 acts as 1, hence the test for a nonzero count. The
  // count stops once due, so it never wraps.
  assign due     = (cycles >= epoch_cycles) & (cycles != '0);
  assign advance = aging_enable & due & sweep_done;

  always_ff @(posedge clk) begin
    if (local_reset)
      cycles <= '0;
    else if (advance)
      cycles <= '0;
    else if (~due)
      cycles <= cycles + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (local_reset)
      epoch <= '0;
    else if (advance)
      epoch <= epoch + 4'd1;
  end

  // Idle limit in use
  // A raise steps in with the epoch, one per advance, so that the age of an
  // entry and the limit rise together and no idle entry reads as live again.
  always_ff @(posedge clk) begin
    if (local_reset)
      idle_limit <= ivy_sft_reg_pkg::IDLE_EPOCHS_RESET;
    else if (idle_epochs < idle_limit)
      idle_limit <= idle_epochs;
    else if (advance && idle_limit != idle_epochs)
      idle_limit <= idle_limit + 4'd1;
  end

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------
  assign sweep_wanted = aging_enable & ~sweep_done;
  assign sweep_grant  = forced_grant | (step_grant & ~step_is_retry);

  always_ff @(posedge clk) begin
    if (local_reset) begin
      sweep_index <= '0;
      sweep_done  <= 1'b0;
    end else if (advance) begin
      sweep_done  <= 1'b0;
    end else if (sweep_grant) begin
      sweep_index <= sweep_index + 8'd1;
      sweep_done  <= sweep_index == 8'hFF;
    end
  end

  // forced slot every 64 cycles
  always_ff @(posedge clk) begin
    if (local_reset) begin
      slot_count     <= '0;
      forced_pending <= 1'b0;
    end else begin
      slot_count     <= slot_count + 6'd1;
      forced_pending <= sweep_wanted & ((due & (slot_count == 6'h3F)) | (forced_pending & ~forced_grant));
    end
  end

  assign forced_request = forced_pending & sweep_wanted;

  // --------------------------------------------------------------------------
  // Stash retry
  // --------------------------------------------------------------------------
  assign retry_wanted  = aging_enable & ~relocation_busy & (|stash_valid);
  assign step_request  = sweep_wanted | retry_wanted;
  assign step_is_retry = retry_wanted & (~sweep_wanted | retry_turn);

  always_ff @(posedge clk) begin
    if (local_reset)
      retry_turn <= 1'b0;
    else if (step_grant)
      retry_turn <= ~step_is_retry;
  end

  // The round-robin pick is registered to keep the stash read off the issue
  // path. A pick that names a freshly freed entry finds no flow in S4 and
  // does nothing. The pick is held twice: as an index, for the pointer, and
  // one-hot, as the select of the stash's retry read. The one-hot select
  // gives each entry its own flip-flop, so no register fans out over the
  // whole key and bucket width through a decoder, which made the S3 operand
  // the slowest path of the block (sign-off of run eco_rtl6_clean3: -75.6 ps
  // at SS from the index into the issue stage). No stash entry valid gives an
  // empty select, and then no retry is requested, so the read goes unused.
  assign next_pointer = (step_grant & step_is_retry) ? ((retry_index == STASH_INDEX_BITS'(STASH_DEPTH - 1)) ? '0 : retry_index + 1'b1) : retry_pointer;

  always_comb begin
    for (int j = 0; j < STASH_DEPTH; j++)
      upper[j] = stash_valid[j] & (STASH_INDEX_BITS'(j) >= next_pointer);
  end

  assign candidates = (|upper) ? upper : stash_valid;
  assign pick       = candidates & (~candidates + 1'b1);

  always_comb begin
    pick_index = '0;
    for (int j = 0; j < STASH_DEPTH; j++)
      pick_index = pick_index | (STASH_INDEX_BITS'(j) & {STASH_INDEX_BITS{pick[j]}});
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      retry_pointer <= '0;
      retry_index   <= '0;
      retry_select  <= '0;
    end else begin
      retry_pointer <= next_pointer;
      retry_index   <= pick_index;
      retry_select  <= pick;
    end
  end

endmodule
