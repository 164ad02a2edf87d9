// ============================================================================
// ivy_sft_reg_block.sv : register access, control registers and counters
// ============================================================================

module ivy_sft_reg_block
  import ivy_sft_reg_pkg::*;
#(
  parameter int STASH_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        init_done,

  // Crossing from clk_reg
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge_q,
  output logic [31:0] read_data_q,

  // Path-table access slot
  output logic        path_access,
  output logic        path_write,
  output logic [7:0]  path_address,
  output logic [31:0] path_data,
  input  logic [31:0] path_read_data,

  // Control
  output logic        aging_enable,
  output logic [3:0]  idle_epochs,
  output logic [31:0] epoch_cycles,

  // Status
  input  logic        reloc_busy,
  input  logic [4:0]  stash_count,
  input  logic [3:0]  epoch,
  input  logic        sweep_done,

  // Counter increments
  input  logic        count_descriptors,
  input  logic        count_hits,
  input  logic        count_records,
  input  logic        count_inserts,
  input  logic        count_displacements,
  input  logic        count_stash_inserts,
  input  logic        count_table_full,
  input  logic        count_returns_forced,
  input  logic        count_return_misses,
  input  logic        count_parity_errors,
  input  logic [4:0]  count_aged_out
);

  typedef enum logic [2:0] {
    STATE_IDLE   = 3'd0,
    STATE_ACCESS = 3'd1,
    STATE_SLOT   = 3'd2,
    STATE_READ   = 3'd3,
    STATE_DONE   = 3'd4
  } state_t;

  logic                        rst_q;
  logic                        request_sync;
  state_t                      state_q;
  state_t                      state_next;
  logic                        write_q;
  logic [15:0]                 address_q;
  logic [31:0]                 data_q;
  logic                        path_select;
  logic                        counter_select;
  logic                        write_strobe;
  logic [31:0]                 register_value;
  logic [31:0]                 status_word;
  logic                        aging_enable_q;
  logic [3:0]                  idle_epochs_q;
  logic [3:0]                  idle_epochs_clamped;
  logic [31:0]                 epoch_cycles_q;
  logic [COUNTERS-2:0]         count_q;
  logic [4:0]                  aged_out_q;
  logic [COUNTERS-1:0][4:0]    increment;
  logic [COUNTERS-1:0]         counter_write;
  logic [COUNTERS-1:0][31:0]   counter_value;

  // --------------------------------------------------------------------------
  // Reset tree stage
  // --------------------------------------------------------------------------
  // Set together with the block's reset, so that no access is performed at
  // the first edge after rst_core_n falls.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      rst_q <= 1'b1;
    else
      rst_q <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Access state machine
  // --------------------------------------------------------------------------
  ivy_sft_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // A path-table access is acknowledged four cycles after its synchronized
  // request, whatever the descriptor traffic, because its slot is taken
  // without arbitration. Other registers take two cycles.
  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_IDLE: begin
        if (request_sync && init_done)
          state_next = STATE_ACCESS;
      end
      STATE_ACCESS: begin
        if (path_select)
          state_next = STATE_SLOT;
        else
          state_next = STATE_DONE;
      end
      STATE_SLOT: begin
        state_next = STATE_READ;
      end
      STATE_READ: begin
        state_next = STATE_DONE;
      end
      STATE_DONE: begin
        if (!request_sync)
          state_next = STATE_IDLE;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      state_q       <= STATE_IDLE;
      acknowledge_q <= 1'b0;
    end else begin
      state_q       <= state_next;
      acknowledge_q <= (state_next == STATE_DONE);
    end
  end

  // Captured once, while the clk_reg side holds them under the request
  always_ff @(posedge clk) begin
    if (state_q == STATE_IDLE && state_next == STATE_ACCESS) begin
      write_q   <= request_write;
      address_q <= request_address;
      data_q    <= request_data;
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  assign path_select    = (address_q[15:8] == ADDR_PATH_PAGE);
  assign counter_select = (address_q[15:4] == ADDR_COUNTER_PAGE) & (address_q[3:0] < 4'(COUNTERS));
  assign write_strobe   = (state_q == STATE_ACCESS) & write_q;

  // Path-table slot
  assign path_access  = (state_q == STATE_SLOT);
  assign path_write   = write_q;
  assign path_address = address_q[7:0];
  assign path_data    = data_q;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  always_comb begin
    idle_epochs_clamped = data_q[3:0];
    if (data_q[3:0] < IDLE_EPOCHS_MIN)
      idle_epochs_clamped = IDLE_EPOCHS_MIN;
    else if (data_q[3:0] > IDLE_EPOCHS_MAX)
      idle_epochs_clamped = IDLE_EPOCHS_MAX;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      aging_enable_q <= CONTROL_RESET;
      idle_epochs_q  <= IDLE_EPOCHS_RESET;
      epoch_cycles_q <= EPOCH_CYCLES_RESET;
    end else if (write_strobe) begin
      if (address_q == ADDR_CONTROL)
        aging_enable_q <= data_q[0];
      if (address_q == ADDR_IDLE_EPOCHS)
        idle_epochs_q <= idle_epochs_clamped;
      if (address_q == ADDR_EPOCH_CYCLES)
        epoch_cycles_q <= data_q;
    end
  end

  assign aging_enable = aging_enable_q;
  assign idle_epochs  = idle_epochs_q;
  assign epoch_cycles = epoch_cycles_q;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // Increments are registered first, because the decisions come from the far
  // end of the strip. A register write in the same cycle wins over a count.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      count_q    <= '0;
      aged_out_q <= 5'd0;
    end else begin
      count_q[CNT_DESCRIPTORS]    <= count_descriptors;
      count_q[CNT_HITS]           <= count_hits;
      count_q[CNT_RECORDS]        <= count_records;
      count_q[CNT_INSERTS]        <= count_inserts;
      count_q[CNT_DISPLACEMENTS]  <= count_displacements;
      count_q[CNT_STASH_INSERTS]  <= count_stash_inserts;
      count_q[CNT_TABLE_FULL]     <= count_table_full;
      count_q[CNT_RETURNS_FORCED] <= count_returns_forced;
      count_q[CNT_RETURN_MISSES]  <= count_return_misses;
      count_q[CNT_PARITY_ERRORS]  <= count_parity_errors;
      aged_out_q                  <= count_aged_out;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        gate_enable;
    logic        gated_clk;
    logic [31:0] value_q;

    if (i == CNT_AGED_OUT) begin : g_amount
      assign increment[i] = aged_out_q;
    end else begin : g_single
      assign increment[i] = {4'd0, count_q[i]};
    end

    assign counter_write[i] = write_strobe & counter_select & (address_q[3:0] == 4'(i));
    assign gate_enable      = (increment[i] != 5'd0) | counter_write[i] | rst_q;

    ivy_sft_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst_q)
        value_q <= 32'd0;
      else if (counter_write[i])
        value_q <= data_q;
      else
        value_q <= value_q + {27'd0, increment[i]};
    end

    assign counter_value[i] = value_q;
  end

  // --------------------------------------------------------------------------
  // Read snapshot
  // --------------------------------------------------------------------------
  assign status_word = {11'd0, sweep_done, epoch, 3'd0, stash_count, 6'd0, reloc_busy, init_done};

  always_comb begin
    register_value = 32'd0;
    case (address_q)
      ADDR_ID:           register_value = ID_VALUE;
      ADDR_CONTROL:      register_value = {31'd0, aging_enable_q};
      ADDR_STATUS:       register_value = status_word;
      ADDR_IDLE_EPOCHS:  register_value = {28'd0, idle_epochs_q};
      ADDR_EPOCH_CYCLES: register_value = epoch_cycles_q;
      ADDR_STASH_DEPTH:  register_value = {27'd0, 5'(STASH_DEPTH)};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (counter_select && address_q[3:0] == 4'(i))
            register_value = counter_value[i];
        end
      end
    endcase
  end

  // Writes return zero read data
  always_ff @(posedge clk) begin
    if (state_q == STATE_ACCESS)
      read_data_q <= write_q ? 32'd0 : register_value;
    else if (state_q == STATE_READ)
      read_data_q <= write_q ? 32'd0 : path_read_data;
  end

endmodule
