// ============================================================================
// ivy_sft_select.sv : S4 centre merge and S5 registers
// ============================================================================

module ivy_sft_select
  import ivy_sft_pkg::*;
#(
  parameter int STASH_DEPTH = 16
) (
  input  logic                              clk,
  input  logic                              rst,

  // S3 to S4
  input  op_t                               s3_op,
  input  logic [3:0]                        s3_idle_limit,
  output op_kind_t                          s4_kind,
  output logic [KEY_BITS-1:0]               s4_key,
  output logic [TABLES-1:0][7:0]            s4_bucket,
  output logic [7:0]                        s4_path,
  output logic [2:0]                        s4_hop,
  output logic [2:0]                        s4_mirror,
  output logic [INSTANCE_BITS-1:0]          s4_chosen,
  output logic [3:0]                        s4_epoch,
  output logic [WAYS-1:0]                   s4_victim,
  output logic [15:0]                       s4_idle_mask,
  output logic                              s4_ahead_match,
  output logic                              s4_keyed,

  // ways, merged with the write buffer
  input  logic [WAYS-1:0]                   way_hit,
  input  logic [WAYS-1:0]                   way_free,
  input  logic [WAYS-1:0]                   way_stale,
  input  logic [WAYS-1:0]                   way_parity_error,
  input  logic [WAYS-1:0]                   way_word_bad,
  input  flags_t [WAYS-1:0]                 way_flags,
  input  record_t [WAYS-1:0]                way_record,
  input  logic [WAYS-1:0][KEY_BITS-1:0]     way_victim_key,

  // stash and relocation register
  input  logic [STASH_DEPTH-1:0]            stash_hit,
  input  record_t                           stash_hit_record,
  input  logic                              relocation_hit,
  input  record_t                           relocation_record,

  // S5
  output op_t                               s5_op,
  output logic                              s5_active,
  output logic [15:0]                       s5_idle_mask,
  output logic [WAYS-1:0]                   s5_way_hit,
  output logic [WAYS-1:0]                   s5_way_free,
  output logic [WAYS-1:0]                   s5_way_stale,
  output flags_t [WAYS-1:0]                 s5_way_flags,
  output record_t [WAYS-1:0]                s5_way_record,
  output entry_t                            s5_victim_entry,
  output logic [STASH_DEPTH-1:0]            s5_stash_hit,
  output logic                              s5_relocation_hit,
  output flags_t                            s5_side_flags,
  output logic                              s5_found,
  output logic                              s5_same_key,
  output logic [TABLES-1:0]                 s5_same_bucket,
  output logic                              s5_parity_error
);

  logic                local_reset;
  logic [WAYS-1:0]     s5_way_raw_hit;
  logic [WAYS-1:0]     s5_way_raw_free;
  logic [WAYS-1:0]     s5_way_bad;
  logic                s5_side_found;
  op_t                 s4_op;
  logic                s4_read;
  logic                s4_active;
  logic                s5_keyed;
  logic                side_hit;
  record_t             side_record;
  logic [KEY_BITS-1:0] victim_key;
  record_t             victim_record;

  always_ff @(posedge clk)
    local_reset <= rst;

  // --------------------------------------------------------------------------
  // S4 register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (local_reset)
      s4_op.kind <= OP_NONE;
    else
      s4_op.kind <= s3_op.kind;
  end

  always_ff @(posedge clk) begin
    s4_op.key         <= s3_op.key;
    s4_op.bucket      <= s3_op.bucket;
    s4_op.path        <= s3_op.path;
    s4_op.hop         <= s3_op.hop;
    s4_op.direction   <= s3_op.direction;
    s4_op.chosen      <= s3_op.chosen;
    s4_op.handle      <= s3_op.handle;
    s4_op.path_hops   <= s3_op.path_hops;
    s4_op.mirror      <= s3_op.mirror;
    s4_op.path_usable <= s3_op.path_usable;
    s4_op.epoch       <= s3_op.epoch;
    s4_op.victim      <= s3_op.victim;
    s4_idle_mask      <= idle_stamps(s3_op.epoch, s3_idle_limit);
    s4_ahead_match    <= s3_op.key == s5_op.key;
  end

  assign s4_kind   = s4_op.kind;
  assign s4_key    = s4_op.key;
  assign s4_bucket = s4_op.bucket;
  assign s4_path   = s4_op.path;
  assign s4_hop    = s4_op.hop;
  assign s4_mirror = s4_op.mirror;
  assign s4_chosen = s4_op.chosen;
  assign s4_epoch  = s4_op.epoch;
  assign s4_victim = s4_op.victim;

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------
  assign s4_keyed  = (s4_op.kind == OP_LOOKUP) | (s4_op.kind == OP_RELOCATE) | (s4_op.kind == OP_RETRY);
  assign s4_read   = s4_keyed | (s4_op.kind == OP_SWEEP);
  assign s4_active = (s4_op.kind == OP_LOOKUP) & s4_op.path_usable & (s4_op.hop < s4_op.path_hops);
  assign s5_keyed  = (s5_op.kind == OP_LOOKUP) | (s5_op.kind == OP_RELOCATE) | (s5_op.kind == OP_RETRY);

  // stash and relocation register, at most one of them holds the flow
  assign side_hit    = (|stash_hit) | relocation_hit;
  assign side_record = stash_hit_record | (relocation_record & {RECORD_BITS{relocation_hit}});

  // --------------------------------------------------------------------------
  // Victim
  // --------------------------------------------------------------------------
  always_comb begin
    victim_key    = '0;
    victim_record = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_key    = victim_key | way_victim_key[w];
      victim_record = victim_record | (way_record[w] & {RECORD_BITS{s4_victim[w]}});
    end
  end

  // --------------------------------------------------------------------------
  // S5 register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (local_reset) begin
      s5_op.kind <= OP_NONE;
      s5_active  <= 1'b0;
    end else begin
      s5_op.kind <= s4_op.kind;
      s5_active  <= s4_active;
    end
  end

  always_ff @(posedge clk) begin
    s5_op.key         <= s4_op.key;
    s5_op.bucket      <= s4_op.bucket;
    s5_op.path        <= s4_op.path;
    s5_op.hop         <= s4_op.hop;
    s5_op.direction   <= s4_op.direction;
    s5_op.chosen      <= s4_op.chosen;
    s5_op.handle      <= s4_op.handle;
    s5_op.path_hops   <= s4_op.path_hops;
    s5_op.mirror      <= s4_op.mirror;
    s5_op.path_usable <= s4_op.path_usable;
    s5_op.epoch       <= s4_op.epoch;
    s5_op.victim      <= s4_op.victim;
    s5_idle_mask      <= s4_idle_mask;

    s5_way_raw_hit    <= way_hit;
    s5_way_raw_free   <= way_free;
    s5_way_bad        <= way_word_bad;
    s5_way_stale      <= way_stale;
    s5_way_flags      <= way_flags;
    s5_way_record     <= way_record;
    s5_victim_entry   <= {victim_key, victim_record};
    s5_stash_hit      <= stash_hit & {STASH_DEPTH{s4_keyed}};
    s5_relocation_hit <= relocation_hit & s4_keyed;
    s5_side_flags     <= place_flags(side_record, s4_op.path, s4_op.hop, s4_op.mirror, s4_op.chosen, s4_op.epoch);
    s5_side_found     <= s4_keyed & side_hit;
    s5_same_key       <= s4_keyed & s5_keyed & (s4_op.key == s5_op.key);
    s5_same_bucket[0] <= s4_op.bucket[0] == s5_op.bucket[0];
    s5_same_bucket[1] <= s4_op.bucket[1] == s5_op.bucket[1];
    s5_parity_error   <= s4_read & (|way_parity_error);
  end

  // --------------------------------------------------------------------------
  // Parity applied in S5
  // --------------------------------------------------------------------------
  assign s5_way_hit  = s5_way_raw_hit & ~s5_way_bad;
  assign s5_way_free = s5_way_raw_free | s5_way_bad;
  assign s5_found    = (|s5_way_hit) | s5_side_found;

endmodule
