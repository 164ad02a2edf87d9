// ============================================================================
// ivy_sft_issue.sv : S3 issue arbiter and bank operation register
// ============================================================================

module ivy_sft_issue
  import ivy_sft_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // S2 descriptor
  input  logic                         op_valid,
  output logic                         op_ready,
  input  logic [KEY_BITS-1:0]          op_key,
  input  logic [7:0]                   op_bucket_a,
  input  logic [7:0]                   op_bucket_b,
  input  logic [7:0]                   op_path_id,
  input  logic [2:0]                   op_hop,
  input  logic                         op_dir,
  input  logic [INSTANCE_BITS-1:0]     op_instance,
  input  logic [33:0]                  op_handle,
  input  logic [2:0]                   op_path_hops,
  input  logic                         op_path_usable,
  input  logic                         credit,
  output logic                         lookup_grant,

  // bank write decided in S5 in the last cycle
  input  logic                         write_pending,

  // clear sequencer
  input  logic                         clear_active,
  input  logic [7:0]                   clear_index,
  output logic                         clear_grant,

  // walker
  input  logic                         forced_request,
  input  logic                         step_request,
  input  logic                         step_is_retry,
  input  logic [7:0]                   sweep_index,
  input  logic [KEY_BITS-1:0]          retry_key,
  input  logic [TABLES-1:0][7:0]       retry_bucket,
  input  logic [3:0]                   epoch,
  input  logic [3:0]                   idle_limit,
  output logic                         forced_grant,
  output logic                         step_grant,

  // relocation
  input  logic                         relocation_busy,
  input  logic [KEY_BITS-1:0]          relocation_key,
  input  logic                         relocation_origin,
  input  logic [TABLES-1:0][1:0]       round_robin,
  input  op_kind_t                     s4_kind,
  input  op_kind_t                     s5_kind,

  // S3 operation
  output op_t                          s3_op,
  output logic [3:0]                   s3_idle_limit,
  output logic                         way_read,
  output logic                         way_clear
);

  logic                      local_reset;
  logic                      gated_clk;
  logic                      free;
  logic                      relocation_request;
  logic                      open;
  logic                      slot_clear;
  logic                      slot_forced;
  logic                      slot_relocate;
  logic                      slot_lookup;
  logic                      slot_step;
  logic                      slot_retry;
  logic                      slot_sweep;
  logic [WAYS_PER_TABLE-1:0] victim_0;
  logic [WAYS_PER_TABLE-1:0] victim_1;
  logic                      victim_in_0;
  logic                      victim_in_1;
  logic                      next_read;
  op_t                       held;
  op_t                       next;

  always_ff @(posedge clk)
    local_reset <= rst;

  // --------------------------------------------------------------------------
  // Priority
  // --------------------------------------------------------------------------
  // S3 takes a new op when it is empty or its op issues now. An op that
  // loses the slot to the pending write waits here one cycle, so op_ready
  // depends on flip-flops only and never on the S5 decision.
  assign free               = (held.kind == OP_NONE) | ~write_pending;
  assign relocation_request = relocation_busy & (held.kind != OP_RELOCATE) & (s4_kind != OP_RELOCATE) & (s5_kind != OP_RELOCATE);

  assign slot_clear    = clear_active;
  assign slot_forced   = ~clear_active & forced_request;
  assign slot_relocate = ~clear_active & ~forced_request & relocation_request;
  assign open          = ~clear_active & ~forced_request & ~relocation_request;
  assign slot_lookup   = open & op_valid & credit;
  assign slot_step     = open & ~(op_valid & credit) & step_request;
  assign slot_retry    = slot_step & step_is_retry;
  assign slot_sweep    = slot_forced | (slot_step & ~step_is_retry);

  assign op_ready      = free & open & credit;
  assign clear_grant   = free & slot_clear;
  assign forced_grant  = free & slot_forced;
  assign lookup_grant  = free & slot_lookup;
  assign step_grant    = free & slot_step;

  // --------------------------------------------------------------------------
  // Next operation
  // --------------------------------------------------------------------------
  assign victim_0    = WAYS_PER_TABLE'(1) << round_robin[0];
  assign victim_1    = WAYS_PER_TABLE'(1) << round_robin[1];
  assign victim_in_0 = slot_lookup | (slot_relocate & relocation_origin);
  assign victim_in_1 = slot_relocate & ~relocation_origin;

  always_comb begin
    next.key         = (op_key & {KEY_BITS{slot_lookup}}) | (relocation_key & {KEY_BITS{slot_relocate}}) | (retry_key & {KEY_BITS{slot_retry}});
    next.path        = op_path_id;
    next.hop         = op_hop;
    next.direction   = op_dir;
    next.chosen      = op_instance;
    next.handle      = op_handle;
    next.path_hops   = op_path_hops;
    next.mirror      = op_path_hops - 3'd1 - op_hop;
    next.path_usable = op_path_usable;
    next.epoch       = epoch;
    next.victim      = {victim_1 & {WAYS_PER_TABLE{victim_in_1}}, victim_0 & {WAYS_PER_TABLE{victim_in_0}}};

    if (slot_clear)
      next.bucket = {clear_index, clear_index};
    else if (slot_sweep)
      next.bucket = {sweep_index, sweep_index};
    else if (slot_lookup)
      next.bucket = {op_bucket_b, op_bucket_a};
    else if (slot_relocate)
      next.bucket = {bucket_b(relocation_key), bucket_a(relocation_key)};
    else
      next.bucket = retry_bucket;

    if (slot_clear)
      next.kind = OP_CLEAR;
    else if (slot_sweep)
      next.kind = OP_SWEEP;
    else if (slot_relocate)
      next.kind = OP_RELOCATE;
    else if (slot_lookup)
      next.kind = OP_LOOKUP;
    else if (slot_retry)
      next.kind = OP_RETRY;
    else
      next.kind = OP_NONE;
  end

  assign next_read = slot_sweep | slot_relocate | slot_lookup | slot_retry;

  // --------------------------------------------------------------------------
  // S3 register
  // --------------------------------------------------------------------------
  ivy_sft_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (free | local_reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (local_reset) begin
      held.kind <= OP_NONE;
      way_read  <= 1'b0;
      way_clear <= 1'b0;
    end else begin
      held.kind <= next.kind;
      way_read  <= next_read;
      way_clear <= slot_clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    held.key         <= next.key;
    held.bucket      <= next.bucket;
    held.path        <= next.path;
    held.hop         <= next.hop;
    held.direction   <= next.direction;
    held.chosen      <= next.chosen;
    held.handle      <= next.handle;
    held.path_hops   <= next.path_hops;
    held.mirror      <= next.mirror;
    held.path_usable <= next.path_usable;
    held.epoch       <= next.epoch;
    held.victim      <= next.victim;
    s3_idle_limit    <= idle_limit;
  end

  // the pending write takes the banks and leaves a bubble in S4
  always_comb begin
    s3_op = held;
    if (write_pending)
      s3_op.kind = OP_WRITE;
  end

endmodule
