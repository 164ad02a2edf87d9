// ============================================================================
// ivy_sft_core.sv : lookup core, stages S3 to S6
// ============================================================================

module ivy_sft_core
  import ivy_sft_pkg::*;
#(
  parameter int STASH_DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // S2 operation
  input  logic                 op_valid,
  output logic                 op_ready,
  input  logic [103:0]         op_key,
  input  logic [7:0]           op_bucket_a,
  input  logic [7:0]           op_bucket_b,
  input  logic [7:0]           op_path_id,
  input  logic [2:0]           op_hop,
  input  logic                 op_dir,
  input  logic [9:0]           op_instance,
  input  logic [33:0]          op_handle,
  input  logic [2:0]           op_path_hops,
  input  logic                 op_path_usable,

  // decision link
  output logic                 dec_valid_q,
  output logic [63:0]          dec_data,
  input  logic                 dec_ready,

  // control
  input  logic                 aging_enable,
  input  logic [3:0]           idle_epochs,
  input  logic [31:0]          epoch_cycles,

  // status
  output logic                 init_done,
  output logic                 reloc_busy,
  output logic [4:0]           stash_count,
  output logic [3:0]           epoch,
  output logic                 sweep_done,

  // counter increments
  output logic                 count_descriptors,
  output logic                 count_hits,
  output logic                 count_records,
  output logic                 count_inserts,
  output logic                 count_displacements,
  output logic                 count_stash_inserts,
  output logic                 count_table_full,
  output logic                 count_returns_forced,
  output logic                 count_return_misses,
  output logic                 count_parity_errors,
  output logic [4:0]           count_aged_out
);

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  op_t                              s3_op;
  logic [3:0]                       s3_idle_limit;
  op_kind_t                         s4_kind;
  logic [KEY_BITS-1:0]              s4_key;
  logic [TABLES-1:0][7:0]           s4_bucket;
  logic [7:0]                       s4_path;
  logic [2:0]                       s4_hop;
  logic [2:0]                       s4_mirror;
  logic [INSTANCE_BITS-1:0]         s4_chosen;
  logic [3:0]                       s4_epoch;
  logic [WAYS-1:0]                  s4_victim;
  logic                             s4_keyed;
  logic [15:0]                      s4_idle_mask;
  logic [15:0]                      s5_idle_mask;
  logic                             s4_ahead_match;
  op_t                              s5_op;

  // issue
  logic                             credit;
  logic                             lookup_grant;
  logic                             clear_grant;
  logic                             forced_grant;
  logic                             step_grant;
  logic                             way_read;
  logic                             way_clear;

  // clear and walker
  logic                             clear_active;
  logic [7:0]                       clear_index;
  logic                             forced_request;
  logic                             step_request;
  logic                             step_is_retry;
  logic [7:0]                       sweep_index;
  logic [STASH_DEPTH-1:0]           retry_select;
  logic [KEY_BITS-1:0]              retry_key;
  logic [TABLES-1:0][7:0]           retry_bucket;
  logic [3:0]                       idle_limit;

  // ways
  logic [WAYS-1:0]                  way_hit;
  logic [WAYS-1:0]                  way_free;
  logic [WAYS-1:0]                  way_stale;
  logic [WAYS-1:0]                  way_parity_error;
  logic [WAYS-1:0]                  way_word_bad;
  flags_t [WAYS-1:0]                way_flags;
  record_t [WAYS-1:0]               way_record;
  logic [WAYS-1:0][KEY_BITS-1:0]    way_victim_key;

  // write buffer
  logic                             write_pending;
  logic [WAYS-1:0]                  buffer_mask;
  logic [TABLES-1:0][7:0]           buffer_bucket;
  entry_t                           buffer_entry;
  logic                             buffer_valid;
  logic [WAYS-1:0]                  buffer_override;
  logic                             buffer_hit;
  logic                             buffer_free;
  logic                             buffer_stale;
  flags_t                           buffer_flags;
  logic [KEY_WORD_BITS-1:0]         key_write_word;
  logic [ACTION_WORD_BITS-1:0]      action_write_word;

  // stash
  logic [STASH_DEPTH-1:0]           stash_hit;
  record_t                          stash_hit_record;
  logic [STASH_DEPTH-1:0]           stash_valid;
  logic [STASH_DEPTH-1:0]           stash_reserved;
  logic [STASH_DEPTH-1:0]           stash_free;
  logic [STASH_DEPTH-1:0]           stash_stale;
  logic [STASH_DEPTH-1:0]           stash_read;
  logic [STASH_DEPTH-1:0]           stash_candidate;
  logic [STASH_DEPTH-1:0]           stash_write;
  logic [STASH_DEPTH-1:0]           stash_clear;
  logic [STASH_DEPTH-1:0]           stash_reserve;
  record_t                          stash_record;

  // relocation register
  logic                             relocation_hit;
  logic                             relocation_busy;
  entry_t                           relocation_entry;
  logic                             relocation_origin;
  logic [3:0]                       relocation_moves;
  logic [STASH_DEPTH-1:0]           relocation_reserved;
  logic                             relocation_candidate;
  logic                             relocation_start;
  logic                             relocation_evict;
  logic                             relocation_update;
  logic                             relocation_done;
  entry_t                           relocation_load;
  logic [KEY_BITS-1:0]              victim_key;

  // S5 registers and decision
  logic                             s5_active;
  logic [WAYS-1:0]                  s5_way_hit;
  logic [WAYS-1:0]                  s5_way_free;
  logic [WAYS-1:0]                  s5_way_stale;
  flags_t [WAYS-1:0]                s5_way_flags;
  record_t [WAYS-1:0]               s5_way_record;
  entry_t                           s5_victim_entry;
  logic [STASH_DEPTH-1:0]           s5_stash_hit;
  logic                             s5_relocation_hit;
  flags_t                           s5_side_flags;
  logic                             s5_found;
  logic                             s5_same_key;
  logic [TABLES-1:0]                s5_same_bucket;
  logic                             s5_parity_error;
  logic [WAYS-1:0]                  write_mask;
  entry_t                           write_entry;
  logic                             write_valid;
  logic                             write_load;
  logic [TABLES-1:0][1:0]           round_robin;
  logic                             decision_valid;
  logic [DECISION_BITS-1:0]         decision_data;

  // ==========================================================================
  // S3 issue
  // ==========================================================================
  ivy_sft_issue u_issue (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_key            (op_key),
    .op_bucket_a       (op_bucket_a),
    .op_bucket_b       (op_bucket_b),
    .op_path_id        (op_path_id),
    .op_hop            (op_hop),
    .op_dir            (op_dir),
    .op_instance       (op_instance),
    .op_handle         (op_handle),
    .op_path_hops      (op_path_hops),
    .op_path_usable    (op_path_usable),
    .credit            (credit),
    .lookup_grant      (lookup_grant),
    .write_pending     (write_pending),
    .clear_active      (clear_active),
    .clear_index       (clear_index),
    .clear_grant       (clear_grant),
    .forced_request    (forced_request),
    .step_request      (step_request),
    .step_is_retry     (step_is_retry),
    .sweep_index       (sweep_index),
    .retry_key         (retry_key),
    .retry_bucket      (retry_bucket),
    .epoch             (epoch),
    .idle_limit        (idle_limit),
    .forced_grant      (forced_grant),
    .step_grant        (step_grant),
    .relocation_busy   (relocation_busy),
    .relocation_key    (relocation_entry.key),
    .relocation_origin (relocation_origin),
    .round_robin       (round_robin),
    .s4_kind           (s4_kind),
    .s5_kind           (s5_op.kind),
    .s3_op             (s3_op),
    .s3_idle_limit     (s3_idle_limit),
    .way_read          (way_read),
    .way_clear         (way_clear)
  );

  ivy_sft_clear u_clear (
    .clk    (clk),
    .rst    (rst),
    .grant  (clear_grant),
    .active (clear_active),
    .index  (clear_index)
  );

  ivy_sft_walker #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_walker (
    .clk             (clk),
    .rst             (rst),
    .aging_enable    (aging_enable),
    .epoch_cycles    (epoch_cycles),
    .idle_epochs     (idle_epochs),
    .stash_valid     (stash_valid),
    .relocation_busy (relocation_busy),
    .forced_request  (forced_request),
    .step_request    (step_request),
    .step_is_retry   (step_is_retry),
    .forced_grant    (forced_grant),
    .step_grant      (step_grant),
    .sweep_index     (sweep_index),
    .retry_select    (retry_select),
    .epoch           (epoch),
    .idle_limit      (idle_limit),
    .sweep_done      (sweep_done)
  );

  // ==========================================================================
  // Ways
  // ==========================================================================
  ivy_sft_way u_way_t0_w0 (
    .clk               (clk),
    .read              (way_read),
    .clear             (way_clear),
    .write             (buffer_mask[0]),
    .write_pending     (write_pending),
    .read_address      (s3_op.bucket[0]),
    .write_address     (buffer_bucket[0]),
    .key_write_word    (key_write_word),
    .action_write_word (action_write_word),
    .key               (s4_key),
    .path              (s4_path),
    .hop               (s4_hop),
    .mirror            (s4_mirror),
    .chosen            (s4_chosen),
    .epoch             (s4_epoch),
    .idle_mask         (s4_idle_mask),
    .victim            (s4_victim[0]),
    .keyed             (s4_keyed),
    .override          (buffer_override[0]),
    .buffer_hit        (buffer_hit),
    .buffer_free       (buffer_free),
    .buffer_stale      (buffer_stale),
    .buffer_flags      (buffer_flags),
    .hit               (way_hit[0]),
    .free              (way_free[0]),
    .stale             (way_stale[0]),
    .parity_error      (way_parity_error[0]),
    .word_bad          (way_word_bad[0]),
    .flags             (way_flags[0]),
    .record            (way_record[0]),
    .victim_key        (way_victim_key[0])
  );

  ivy_sft_way u_way_t0_w1 (
    .clk               (clk),
    .read              (way_read),
    .clear             (way_clear),
    .write             (buffer_mask[1]),
    .write_pending     (write_pending),
    .read_address      (s3_op.bucket[0]),
    .write_address     (buffer_bucket[0]),
    .key_write_word    (key_write_word),
    .action_write_word (action_write_word),
    .key               (s4_key),
    .path              (s4_path),
    .hop               (s4_hop),
    .mirror            (s4_mirror),
    .chosen            (s4_chosen),
    .epoch             (s4_epoch),
    .idle_mask         (s4_idle_mask),
    .victim            (s4_victim[1]),
    .keyed             (s4_keyed),
    .override          (buffer_override[1]),
    .buffer_hit        (buffer_hit),
    .buffer_free       (buffer_free),
    .buffer_stale      (buffer_stale),
    .buffer_flags      (buffer_flags),
    .hit               (way_hit[1]),
    .free              (way_free[1]),
    .stale             (way_stale[1]),
    .parity_error      (way_parity_error[1]),
    .word_bad          (way_word_bad[1]),
    .flags             (way_flags[1]),
    .record            (way_record[1]),
    .victim_key        (way_victim_key[1])
  );

  ivy_sft_way u_way_t0_w2 (
    .clk               (clk),
    .read              (way_read),
    .clear             (way_clear),
    .write             (buffer_mask[2]),
    .write_pending     (write_pending),
    .read_address      (s3_op.bucket[0]),
    .write_address     (buffer_bucket[0]),
    .key_write_word    (key_write_word),
    .action_write_word (action_write_word),
    .key               (s4_key),
    .path              (s4_path),
    .hop               (s4_hop),
    .mirror            (s4_mirror),
    .chosen            (s4_chosen),
    .epoch             (s4_epoch),
    .idle_mask         (s4_idle_mask),
    .victim            (s4_victim[2]),
    .keyed             (s4_keyed),
    .override          (buffer_override[2]),
    .buffer_hit        (buffer_hit),
    .buffer_free       (buffer_free),
    .buffer_stale      (buffer_stale),
    .buffer_flags      (buffer_flags),
    .hit               (way_hit[2]),
    .free              (way_free[2]),
    .stale             (way_stale[2]),
    .parity_error      (way_parity_error[2]),
    .word_bad          (way_word_bad[2]),
    .flags             (way_flags[2]),
    .record            (way_record[2]),
    .victim_key        (way_victim_key[2])
  );

  ivy_sft_way u_way_t1_w0 (
    .clk               (clk),
    .read              (way_read),
    .clear             (way_clear),
    .write             (buffer_mask[3]),
    .write_pending     (write_pending),
    .read_address      (s3_op.bucket[1]),
    .write_address     (buffer_bucket[1]),
    .key_write_word    (key_write_word),
    .action_write_word (action_write_word),
    .key               (s4_key),
    .path              (s4_path),
    .hop               (s4_hop),
    .mirror            (s4_mirror),
    .chosen            (s4_chosen),
    .epoch             (s4_epoch),
    .idle_mask         (s4_idle_mask),
    .victim            (s4_victim[3]),
    .keyed             (s4_keyed),
    .override          (buffer_override[3]),
    .buffer_hit        (buffer_hit),
    .buffer_free       (buffer_free),
    .buffer_stale      (buffer_stale),
    .buffer_flags      (buffer_flags),
    .hit               (way_hit[3]),
    .free              (way_free[3]),
    .stale             (way_stale[3]),
    .parity_error      (way_parity_error[3]),
    .word_bad          (way_word_bad[3]),
    .flags             (way_flags[3]),
    .record            (way_record[3]),
    .victim_key        (way_victim_key[3])
  );

  ivy_sft_way u_way_t1_w1 (
    .clk               (clk),
    .read              (way_read),
    .clear             (way_clear),
    .write             (buffer_mask[4]),
    .write_pending     (write_pending),
    .read_address      (s3_op.bucket[1]),
    .write_address     (buffer_bucket[1]),
    .key_write_word    (key_write_word),
    .action_write_word (action_write_word),
    .key               (s4_key),
    .path              (s4_path),
    .hop               (s4_hop),
    .mirror            (s4_mirror),
    .chosen            (s4_chosen),
    .epoch             (s4_epoch),
    .idle_mask         (s4_idle_mask),
    .victim            (s4_victim[4]),
    .keyed             (s4_keyed),
    .override          (buffer_override[4]),
    .buffer_hit        (buffer_hit),
    .buffer_free       (buffer_free),
    .buffer_stale      (buffer_stale),
    .buffer_flags      (buffer_flags),
    .hit               (way_hit[4]),
    .free              (way_free[4]),
    .stale             (way_stale[4]),
    .parity_error      (way_parity_error[4]),
    .word_bad          (way_word_bad[4]),
    .flags             (way_flags[4]),
    .record            (way_record[4]),
    .victim_key        (way_victim_key[4])
  );

  ivy_sft_way u_way_t1_w2 (
    .clk               (clk),
    .read              (way_read),
    .clear             (way_clear),
    .write             (buffer_mask[5]),
    .write_pending     (write_pending),
    .read_address      (s3_op.bucket[1]),
    .write_address     (buffer_bucket[1]),
    .key_write_word    (key_write_word),
    .action_write_word (action_write_word),
    .key               (s4_key),
    .path              (s4_path),
    .hop               (s4_hop),
    .mirror            (s4_mirror),
    .chosen            (s4_chosen),
    .epoch             (s4_epoch),
    .idle_mask         (s4_idle_mask),
    .victim            (s4_victim[5]),
    .keyed             (s4_keyed),
    .override          (buffer_override[5]),
    .buffer_hit        (buffer_hit),
    .buffer_free       (buffer_free),
    .buffer_stale      (buffer_stale),
    .buffer_flags      (buffer_flags),
    .hit               (way_hit[5]),
    .free              (way_free[5]),
    .stale             (way_stale[5]),
    .parity_error      (way_parity_error[5]),
    .word_bad          (way_word_bad[5]),
    .flags             (way_flags[5]),
    .record            (way_record[5]),
    .victim_key        (way_victim_key[5])
  );

  // ==========================================================================
  // Hazard sources
  // ==========================================================================
  ivy_sft_write_buffer u_write_buffer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .load              (write_load),
    .write_mask        (write_mask),
    .write_bucket      (s5_op.bucket),
    .write_entry       (write_entry),
    .write_valid       (write_valid),
    .s4_key            (s4_key),
    .s4_bucket         (s4_bucket),
    .s4_path           (s4_path),
    .s4_hop            (s4_hop),
    .s4_mirror         (s4_mirror),
    .s4_chosen         (s4_chosen),
    .s4_epoch          (s4_epoch),
    .idle_mask         (s4_idle_mask),
    .override          (buffer_override),
    .hit               (buffer_hit),
    .free              (buffer_free),
    .stale             (buffer_stale),
    .flags             (buffer_flags),
    .pending           (write_pending),
    .mask              (buffer_mask),
    .bucket            (buffer_bucket),
    .entry             (buffer_entry),
    .valid             (buffer_valid),
    .key_write_word    (key_write_word),
    .action_write_word (action_write_word)
  );

  ivy_sft_stash #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_stash (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .s3_key       (s3_op.key),
    .ahead_match  (s4_ahead_match),
    .s4_idle_mask (s4_idle_mask),
    .hit          (stash_hit),
    .hit_record   (stash_hit_record),
    .s5_idle_mask (s5_idle_mask),
    .read_select  (stash_read),
    .read_record  (stash_record),
    .stale        (stash_stale),
    .candidate    (stash_candidate),
    .write        (stash_write),
    .clear        (stash_clear),
    .reserve      (stash_reserve),
    .write_entry  (write_entry),
    .write_bucket (s5_op.bucket),
    .valid        (stash_valid),
    .reserved     (stash_reserved),
    .free         (stash_free),
    .count        (stash_count),
    .retry_select (retry_select),
    .retry_key    (retry_key),
    .retry_bucket (retry_bucket)
  );

  ivy_sft_relocation #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_relocation (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .s3_key      (s3_op.key),
    .victim_key  (victim_key),
    .ahead_match (s4_ahead_match),
    .idle_mask   (s4_idle_mask),
    .hit         (relocation_hit),
    .candidate   (relocation_candidate),
    .start       (relocation_start),
    .evict       (relocation_evict),
    .update      (relocation_update),
    .done        (relocation_done),
    .load_entry  (relocation_load),
    .reserve     (stash_reserve),
    .busy        (relocation_busy),
    .entry       (relocation_entry),
    .origin      (relocation_origin),
    .moves       (relocation_moves),
    .reserved    (relocation_reserved)
  );

  // ==========================================================================
  // S4 merge and S5 decision
  // ==========================================================================
  ivy_sft_select #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_select (
    .clk               (clk),
    .rst               (rst),
    .s3_op             (s3_op),
    .s3_idle_limit     (s3_idle_limit),
    .s4_kind           (s4_kind),
    .s4_key            (s4_key),
    .s4_bucket         (s4_bucket),
    .s4_path           (s4_path),
    .s4_hop            (s4_hop),
    .s4_mirror         (s4_mirror),
    .s4_chosen         (s4_chosen),
    .s4_epoch          (s4_epoch),
    .s4_victim         (s4_victim),
    .s4_idle_mask      (s4_idle_mask),
    .s4_ahead_match    (s4_ahead_match),
    .s4_keyed          (s4_keyed),
    .way_hit           (way_hit),
    .way_free          (way_free),
    .way_stale         (way_stale),
    .way_parity_error  (way_parity_error),
    .way_word_bad      (way_word_bad),
    .way_flags         (way_flags),
    .way_record        (way_record),
    .way_victim_key    (way_victim_key),
    .stash_hit         (stash_hit),
    .stash_hit_record  (stash_hit_record),
    .relocation_hit    (relocation_hit),
    .relocation_record (relocation_entry.record),
    .s5_op             (s5_op),
    .s5_active         (s5_active),
    .s5_idle_mask      (s5_idle_mask),
    .s5_way_hit        (s5_way_hit),
    .s5_way_free       (s5_way_free),
    .s5_way_stale      (s5_way_stale),
    .s5_way_flags      (s5_way_flags),
    .s5_way_record     (s5_way_record),
    .s5_victim_entry   (s5_victim_entry),
    .s5_stash_hit      (s5_stash_hit),
    .s5_relocation_hit (s5_relocation_hit),
    .s5_side_flags     (s5_side_flags),
    .s5_found          (s5_found),
    .s5_same_key       (s5_same_key),
    .s5_same_bucket    (s5_same_bucket),
    .s5_parity_error   (s5_parity_error)
  );

  ivy_sft_decide #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_decide (
    .clk                  (clk),
    .rst                  (rst),
    .idle_mask            (s5_idle_mask),
    .s5_op                (s5_op),
    .s5_active            (s5_active),
    .s5_way_hit           (s5_way_hit),
    .s5_way_free          (s5_way_free),
    .s5_way_stale         (s5_way_stale),
    .s5_way_flags         (s5_way_flags),
    .s5_way_record        (s5_way_record),
    .s5_victim_entry      (s5_victim_entry),
    .s5_stash_hit         (s5_stash_hit),
    .s5_relocation_hit    (s5_relocation_hit),
    .s5_side_flags        (s5_side_flags),
    .s5_found             (s5_found),
    .s5_same_key          (s5_same_key),
    .s5_same_bucket       (s5_same_bucket),
    .s5_parity_error      (s5_parity_error),
    .newest_mask          (buffer_mask),
    .newest_entry         (buffer_entry),
    .newest_valid         (buffer_valid),
    .stash_valid          (stash_valid),
    .stash_free           (stash_free),
    .stash_stale          (stash_stale),
    .stash_record         (stash_record),
    .stash_read           (stash_read),
    .stash_candidate      (stash_candidate),
    .stash_write          (stash_write),
    .stash_clear          (stash_clear),
    .stash_reserve        (stash_reserve),
    .relocation_busy      (relocation_busy),
    .relocation_record    (relocation_entry.record),
    .relocation_origin    (relocation_origin),
    .relocation_moves     (relocation_moves),
    .relocation_reserved  (relocation_reserved),
    .relocation_candidate (relocation_candidate),
    .relocation_start     (relocation_start),
    .relocation_evict     (relocation_evict),
    .relocation_update    (relocation_update),
    .relocation_done      (relocation_done),
    .relocation_load      (relocation_load),
    .victim_key           (victim_key),
    .write_mask           (write_mask),
    .write_entry          (write_entry),
    .write_valid          (write_valid),
    .write_load           (write_load),
    .round_robin          (round_robin),
    .decision_valid       (decision_valid),
    .decision_data        (decision_data),
    .count_descriptors    (count_descriptors),
    .count_hits           (count_hits),
    .count_records        (count_records),
    .count_inserts        (count_inserts),
    .count_displacements  (count_displacements),
    .count_stash_inserts  (count_stash_inserts),
    .count_table_full     (count_table_full),
    .count_returns_forced (count_returns_forced),
    .count_return_misses  (count_return_misses),
    .count_parity_errors  (count_parity_errors),
    .count_aged_out       (count_aged_out)
  );

  // ==========================================================================
  // S6 egress
  // ==========================================================================
  ivy_sft_egress u_egress (
    .clk         (clk),
    .rst         (rst),
    .issue       (lookup_grant),
    .credit      (credit),
    .push        (decision_valid),
    .push_data   (decision_data),
    .dec_valid_q (dec_valid_q),
    .dec_data    (dec_data),
    .dec_ready   (dec_ready)
  );

  // ==========================================================================
  // Status
  // ==========================================================================
  assign init_done  = ~clear_active;
  assign reloc_busy = relocation_busy;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // the reserved stash entry belongs to the victim in flight
  assert property (@(posedge clk) disable iff (rst)
    ~relocation_busy | (($countones(relocation_reserved) == 1) & (stash_reserved == relocation_reserved)));

  assert property (@(posedge clk) disable iff (rst)
    relocation_busy | (stash_reserved == '0));

endmodule
