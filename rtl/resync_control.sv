// Resync control

module resync_control #(parameter int LEVELS = 32) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_enable,
  input  logic         drain,
  input  logic         sweep_done,

  input  logic         action_valid,
  input  logic         action_queue,
  input  logic         action_start,
  input  logic [4:0]   action_instrument,
  input  logic         action_side,
  input  logic [1:0]   action_action,
  input  logic [31:0]  action_price,
  input  logic [31:0]  action_size,
  input  logic [31:0]  action_sequence,
  input  logic [31:0]  action_checksum,

  input  logic         mismatch_valid,
  input  logic [4:0]   update_instrument,
  input  logic         update_side,
  input  logic [1:0]   update_action,
  input  logic [31:0]  update_price,
  input  logic [31:0]  update_size,
  input  logic [31:0]  update_sequence,
  input  logic [31:0]  update_checksum,

  output logic         resync_active,
  output logic [4:0]   resync_instrument,
  output logic         request_outstanding,
  output logic         busy,

  output logic         table_write_valid,
  output logic [4:0]   table_write_instrument,
  output logic [1:0]   table_write_state,
  output logic [31:0]  table_write_sequence,
  output logic [4:0]   lookup_instrument,
  output logic [15:0]  lookup_group_copy,
  output logic [1:0]   lookup_half_copy,
  output logic [1:0]   lookup_upper_copy,
  input  logic [31:0]  lookup_sequence,
  input  logic [31:0]  stale_mask,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [63:0]  req_data,
  input  logic         snap_valid,
  output logic         snap_ready,
  input  logic [63:0]  snap_data,
  input  logic         snap_last,
  input  logic         snap_first,

  output logic         queue_ce,
  output logic         queue_we,
  output logic [7:0]   queue_addr,
  output logic [127:0] queue_wdata,
  input  logic [127:0] queue_rdata,

  output logic         header_taken,
  output logic         hold_request,
  input  logic         hold_grant,
  output logic         job_clear,
  output logic         job_edit_valid,
  output logic         job_edit_side,
  output logic [1:0]   job_edit_action,
  output logic [31:0]  job_edit_price,
  output logic [31:0]  job_edit_size,
  output logic         job_store,
  output logic         job_check,
  output logic         job_side,
  output logic [4:0]   job_instrument,
  output logic [31:0]  job_checksum,
  input  logic         job_done,
  input  logic         job_match,

  output logic         status_valid,
  output logic [4:0]   status_instrument,
  output logic [3:0]   status_code,
  output logic [31:0]  status_sequence,
  input  logic         event_full,

  output logic         resync_completed,
  output logic         queue_overflow
);

  localparam logic [1:0] SYNCED = 2'd1;
  localparam logic [1:0] RESYNC = 2'd3;

  localparam logic [4:0] IDLE        = 5'd0;
  localparam logic [4:0] HEADER      = 5'd1;
  localparam logic [4:0] DISCARD     = 5'd2;
  localparam logic [4:0] WAIT        = 5'd3;
  localparam logic [4:0] DECIDE      = 5'd4;
  localparam logic [4:0] CLEAR_BID   = 5'd5;
  localparam logic [4:0] RECEIVE_BID = 5'd6;
  localparam logic [4:0] REPLAY_BID  = 5'd7;
  localparam logic [4:0] STORE_BID   = 5'd8;
  localparam logic [4:0] CLEAR_ASK   = 5'd9;
  localparam logic [4:0] RECEIVE_ASK = 5'd10;
  localparam logic [4:0] REPLAY_ASK  = 5'd11;
  localparam logic [4:0] STORE_ASK   = 5'd12;
  localparam logic [4:0] CHECK       = 5'd13;
  localparam logic [4:0] FINISH      = 5'd14;
  localparam logic [4:0] PICK        = 5'd15;
  localparam logic [4:0] PROMOTE     = 5'd16;
  localparam logic [4:0] FLUSH       = 5'd17;
  localparam logic [4:0] RELEASE     = 5'd18;

  // Resync and queue state
  logic         active_q;
  logic [4:0]   instrument_q;
  logic [31:0]  register_q;
  logic [8:0]   count_q;
  logic [31:0]  first_minimum_q;
  logic [31:0]  newest_q;
  logic [31:0]  newest_checksum_q;

  // Request state
  logic         req_valid_q;
  logic [63:0]  req_data_q;
  logic         sent_q;
  logic         stale_reply_q;

  // Snapshot state
  logic [4:0]   state_q;
  logic         snap_ready_q;
  logic [31:0]  snapshot_sequence_q;
  logic [4:0]   snapshot_instrument_q;
  logic [5:0]   bid_left_q;
  logic         ended_q;
  logic         replay_q;
  logic         replay_copy_0;
  logic [5:0]   level_index_q;
  logic         job_started_q;
  logic         verdict_q;
  logic [4:0]   stale_index_q;
  logic [1:0]   upper_index_copy;

  // Replay state
  logic [8:0]   read_row_q;
  logic         read_pending_q;
  logic         read_pending_copy_0;
  logic [31:0]  expected_next_q;
  logic         gap_error_q;

  // Edit output registers
  logic         edit_valid_q;
  logic         edit_side_q;
  logic [1:0]   edit_action_q;
  logic [31:0]  edit_price_q;
  logic [31:0]  edit_size_q;

  logic         snap_take;
  logic         req_take;
  logic         overflow;
  logic         queue_write;
  logic         start_from_mismatch;
  logic         overflow_request;
  logic [31:0]  minimum;
  logic [31:0]  snapshot_behind;
  logic [31:0]  snapshot_ahead;
  logic         snapshot_older;
  logic         snapshot_covers;
  logic         receiving;
  logic         read_issue;
  logic [31:0]  read_sequence;
  logic [31:0]  read_offset;
  logic         read_newer;
  logic         read_side;
  logic         replay_side;
  logic [31:0]  final_sequence;
  logic         finish_go;
  logic [4:0]   lowest_stale;

  logic         raise;
  logic [31:0]  raise_minimum;
  logic [4:0]   raise_instrument;

  assign snap_take = snap_valid && snap_ready;
  assign req_take = req_valid && req_ready;

  // Decode beat and verdict effects
  assign overflow = action_valid && action_queue && !action_start && count_q == 9'd256;
  assign queue_write = action_valid && action_queue && !overflow;
  assign start_from_mismatch = mismatch_valid && !active_q;
  assign overflow_request = overflow && !req_valid_q && !sent_q;

  // Place the snapshot against the minimum
  assign minimum = count_q != 9'd0 ? first_minimum_q : register_q;
  assign snapshot_behind = snapshot_sequence_q - minimum;
  assign snapshot_ahead = snapshot_sequence_q - newest_q;
  assign snapshot_older = snapshot_behind[31];
  assign snapshot_covers = count_q == 9'd0 || !snapshot_ahead[31];

  // Decode the replay reads
  assign read_issue = (state_q == REPLAY_BID || state_q == REPLAY_ASK) && read_row_q != count_q;
  assign read_sequence = queue_rdata[95:64];
  assign read_offset = read_sequence - snapshot_sequence_q;
  assign read_newer = read_sequence != snapshot_sequence_q && !read_offset[31];
  assign read_side = queue_rdata[96];
  assign replay_side = state_q == REPLAY_ASK;

  // Drive the queue port
  always_comb begin
    queue_ce = 1'b0;
    queue_we = 1'b0;
    queue_addr = count_q[7:0];
    queue_wdata = '0;
    queue_wdata[98:0] = {action_action, action_side, action_sequence, action_size, action_price};
    if (queue_write) begin
      queue_ce = 1'b1;
      queue_we = 1'b1;
      queue_addr = action_start ? 8'd0 : count_q[7:0];
    end else if (start_from_mismatch) begin
      queue_ce = 1'b1;
      queue_we = 1'b1;
      queue_addr = 8'd0;
      queue_wdata[98:0] = {update_action, update_side, update_sequence, update_size, update_price};
    end else if (read_issue) begin
      queue_ce = 1'b1;
      queue_addr = read_row_q[7:0];
    end
  end

  // Find the lowest stale instrument
  always_comb begin
    lowest_stale = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (stale_mask[i]) begin
        lowest_stale = 5'(i);
      end
    end
  end

  // Select the request source
  // At most one of these fires in a cycle, and only with no request valid or
  // outstanding, so the held request never changes under req_valid.
  assign final_sequence[15:0] = replay_q ? newest_q[15:0] : snapshot_sequence_q[15:0];
  assign final_sequence[31:16] = replay_copy_0 ? newest_q[31:16] : snapshot_sequence_q[31:16];
  assign finish_go = state_q == FINISH && !event_full && !drain;

  always_comb begin
    raise = 1'b0;
    raise_minimum = register_q;
    raise_instrument = instrument_q;
    if (action_valid && action_start) begin
      raise = 1'b1;
      raise_minimum = action_sequence - 32'd1;
      raise_instrument = action_instrument;
    end else if (start_from_mismatch) begin
      raise = 1'b1;
      raise_minimum = update_sequence - 32'd1;
      raise_instrument = update_instrument;
    end else if (overflow_request) begin
      raise = 1'b1;
      raise_minimum = action_sequence;
    end else if (state_q == DECIDE && (stale_reply_q || snapshot_older)) begin
      raise = 1'b1;
      raise_minimum = minimum;
    end else if (finish_go && !verdict_q) begin
      raise = 1'b1;
    end else if (state_q == PROMOTE) begin
      raise = 1'b1;
      raise_minimum = lookup_sequence;
      raise_instrument = stale_index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      if (req_take) begin
        req_valid_q <= 1'b0;
        sent_q <= 1'b1;
      end else if (raise && !drain) begin
        req_valid_q <= 1'b1;
      end
      if (state_q == DECIDE) begin
        sent_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_data_q <= 64'd0;
    end else if (raise && !req_valid_q && !drain) begin
      req_data_q <= {27'd0, raise_instrument, raise_minimum};
    end
  end

  assign req_valid = req_valid_q && port_enable;
  assign req_data = req_data_q;
  assign request_outstanding = sent_q;

  // Track the resync and the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      instrument_q <= 5'd0;
      count_q <= 9'd0;
      stale_reply_q <= 1'b0;
    end else begin
      if (action_valid && action_start) begin
        active_q <= 1'b1;
        instrument_q <= action_instrument;
        count_q <= 9'd1;
      end else if (queue_write) begin
        count_q <= count_q + 9'd1;
      end else if (overflow) begin
        count_q <= 9'd0;
        stale_reply_q <= stale_reply_q || req_valid_q || sent_q;
      end else if (start_from_mismatch) begin
        active_q <= 1'b1;
        instrument_q <= update_instrument;
        count_q <= 9'd1;
      end else if (state_q == DECIDE) begin
        stale_reply_q <= 1'b0;
      end else if (finish_go) begin
        count_q <= 9'd0;
        active_q <= !verdict_q;
      end else if (state_q == PROMOTE) begin
        active_q <= 1'b1;
        instrument_q <= stale_index_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (action_valid && action_start) begin
      register_q <= action_sequence;
      first_minimum_q <= action_sequence - 32'd1;
      newest_q <= action_sequence;
      newest_checksum_q <= action_checksum;
    end else if (action_valid && action_queue) begin
      register_q <= action_sequence;
      if (!overflow) begin
        newest_q <= action_sequence;
        newest_checksum_q <= action_checksum;
      end
      if (count_q == 9'd0) begin
        first_minimum_q <= action_sequence - 32'd1;
      end
    end else if (start_from_mismatch) begin
      register_q <= update_sequence;
      first_minimum_q <= update_sequence - 32'd1;
      newest_q <= update_sequence;
      newest_checksum_q <= update_checksum;
    end else if (state_q == PROMOTE) begin
      register_q <= lookup_sequence;
    end
  end

  assign resync_active = active_q;
  assign resync_instrument = instrument_q;

  // Step through a snapshot
  assign receiving = state_q == RECEIVE_BID || state_q == RECEIVE_ASK || state_q == FLUSH;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      snap_ready_q <= 1'b0;
      job_started_q <= 1'b0;
      ended_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          snap_ready_q <= sweep_done && !drain;
          if (snap_take && snap_first) begin
            snap_ready_q <= 1'b0;
            ended_q <= snap_last;
            state_q <= HEADER;
          end
        end
        HEADER: begin
          if (active_q && sent_q && snapshot_instrument_q == instrument_q && !drain) begin
            state_q <= WAIT;
          end else begin
            // The rest of the snapshot is read in any case; back in idle, no header while draining
            snap_ready_q <= !ended_q || !drain;
            state_q <= ended_q ? IDLE : DISCARD;
          end
        end
        DISCARD: begin
          if (snap_take && snap_last) begin
            snap_ready_q <= !drain;
            state_q <= IDLE;
          end
        end
        WAIT: begin
          if (hold_grant) begin
            state_q <= DECIDE;
          end
        end
        DECIDE: begin
          if (stale_reply_q || snapshot_older || drain) begin
            snap_ready_q <= !ended_q || !drain;
            state_q <= ended_q ? IDLE : DISCARD;
          end else begin
            state_q <= CLEAR_BID;
          end
        end
        CLEAR_BID: begin
          snap_ready_q <= !ended_q && bid_left_q != 6'd0;
          state_q <= RECEIVE_BID;
        end
        RECEIVE_BID: begin
          if (snap_take) begin
            if (snap_last) begin
              ended_q <= 1'b1;
            end
            if (snap_last || bid_left_q == 6'd1) begin
              snap_ready_q <= 1'b0;
            end
          end
          if (!snap_ready_q) begin
            if (drain) begin
              state_q <= FLUSH;
            end else if (replay_q) begin
              state_q <= REPLAY_BID;
            end else begin
              state_q <= STORE_BID;
            end
          end
        end
        REPLAY_BID: begin
          if (read_row_q == count_q && !read_pending_q) begin
            state_q <= STORE_BID;
          end
        end
        STORE_BID: begin
          job_started_q <= 1'b1;
          if (job_done) begin
            job_started_q <= 1'b0;
            state_q <= drain ? FLUSH : CLEAR_ASK;
          end
        end
        CLEAR_ASK: begin
          snap_ready_q <= !ended_q;
          state_q <= RECEIVE_ASK;
        end
        RECEIVE_ASK: begin
          if (snap_take && snap_last) begin
            ended_q <= 1'b1;
            snap_ready_q <= 1'b0;
          end
          if (!snap_ready_q) begin
            if (drain) begin
              state_q <= RELEASE;
            end else if (replay_q) begin
              state_q <= REPLAY_ASK;
            end else begin
              state_q <= STORE_ASK;
            end
          end
        end
        REPLAY_ASK: begin
          if (read_row_q == count_q && !read_pending_q) begin
            state_q <= CHECK;
          end
        end
        STORE_ASK, CHECK: begin
          job_started_q <= 1'b1;
          if (job_done) begin
            job_started_q <= 1'b0;
            state_q <= FINISH;
          end
        end
        FINISH: begin
          if (drain) begin
            state_q <= RELEASE;
          end else if (!event_full) begin
            state_q <= verdict_q ? PICK : RELEASE;
          end
        end
        PICK: begin
          state_q <= stale_mask != 32'd0 ? PROMOTE : RELEASE;
        end
        PROMOTE: begin
          state_q <= RELEASE;
        end
        FLUSH: begin
          snap_ready_q <= !ended_q;
          if (snap_take && snap_last) begin
            ended_q <= 1'b1;
            snap_ready_q <= 1'b0;
          end
          if (ended_q && !snap_ready_q) begin
            state_q <= RELEASE;
          end
        end
        default: begin
          snap_ready_q <= !drain;
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign snap_ready = snap_ready_q && port_enable;
  assign header_taken = state_q == IDLE && snap_take && snap_first;
  assign hold_request = state_q != IDLE && state_q != DISCARD && state_q != RELEASE;
  assign busy = state_q != IDLE || req_valid_q;

  // Capture the header and count levels
  always_ff @(posedge clk) begin
    if (state_q == IDLE && snap_take && snap_first) begin
      snapshot_sequence_q <= snap_data[31:0];
      snapshot_instrument_q <= snap_data[36:32];
      bid_left_q <= snap_data[45:40];
    end else if (state_q == RECEIVE_BID && snap_take) begin
      bid_left_q <= bid_left_q - 6'd1;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (state_q == DECIDE) begin
      replay_q <= !snapshot_covers;
      replay_copy_0 <= !snapshot_covers;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == CLEAR_BID || state_q == CLEAR_ASK) begin
      level_index_q <= 6'd0;
    end else if (receiving && snap_take && level_index_q != 6'd63) begin
      level_index_q <= level_index_q + 6'd1;
    end
  end

  // Read one queued delta a cycle
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
      read_pending_copy_0 <= 1'b0;
    end else begin
      read_pending_q <= read_issue;
      read_pending_copy_0 <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == RECEIVE_BID || state_q == RECEIVE_ASK) begin
      read_row_q <= 9'd0;
    end else if (read_issue) begin
      read_row_q <= read_row_q + 9'd1;
    end
  end

  // Check continuity on the bid pass, which reads every queued delta
  always_ff @(posedge clk) begin
    if (state_q == DECIDE) begin
      expected_next_q <= snapshot_sequence_q + 32'd1;
      gap_error_q <= 1'b0;
    end else if (state_q == REPLAY_BID && read_pending_q && read_newer) begin
      expected_next_q <= read_sequence + 32'd1;
      if (read_sequence != expected_next_q) begin
        gap_error_q <= 1'b1;
      end
    end
  end

  // Feed edits to the working array
  always_ff @(posedge clk) begin
    if (rst) begin
      edit_valid_q <= 1'b0;
    end else if (read_pending_q) begin
      edit_valid_q <= read_newer && read_side == replay_side;
    end else begin
      edit_valid_q <= (state_q == RECEIVE_BID || state_q == RECEIVE_ASK) && snap_take && int'(level_index_q) < LEVELS;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      edit_side_q <= read_side;
      edit_action_q <= queue_rdata[98:97];
      edit_size_q <= queue_rdata[63:32];
    end else begin
      edit_side_q <= state_q == RECEIVE_ASK;
      edit_action_q <= 2'd0;
      edit_size_q <= snap_data[63:32];
    end
    if (read_pending_copy_0) begin
      edit_price_q <= queue_rdata[31:0];
    end else begin
      edit_price_q <= snap_data[31:0];
    end
  end

  assign job_edit_valid = edit_valid_q;
  assign job_edit_side = edit_side_q;
  assign job_edit_action = edit_action_q;
  assign job_edit_price = edit_price_q;
  assign job_edit_size = edit_size_q;

  // Request level store jobs
  assign job_clear = state_q == CLEAR_BID || state_q == CLEAR_ASK;
  assign job_store = (state_q == STORE_BID || state_q == STORE_ASK) && !job_started_q;
  assign job_check = state_q == CHECK && !job_started_q;
  assign job_side = state_q != STORE_BID;
  assign job_instrument = instrument_q;
  assign job_checksum = newest_checksum_q;

  always_ff @(posedge clk) begin
    if (state_q == DECIDE) begin
      verdict_q <= 1'b1;
    end else if (state_q == CHECK && job_done) begin
      verdict_q <= job_match && !gap_error_q;
    end
  end

  // Promote the lowest stale instrument
  (* keep *) always_ff @(posedge clk) begin
    if (state_q == PICK) begin
      stale_index_q <= lowest_stale;
    end
  end

  assign lookup_instrument = stale_index_q;

  // Copy the low index bits for each group of four table entries
  for (genvar g = 0; g < 8; g++) begin : g_lookup_index_group
    logic [1:0] index_copy;

    always_ff @(posedge clk) begin
      if (state_q == PICK) begin
        index_copy <= lowest_stale[1:0];
      end
    end

    assign lookup_group_copy[2 * g +: 2] = index_copy;
  end

  // Copy index bits 3 and 4 for the last two stages of the table read
  always_ff @(posedge clk) begin
    if (state_q == PICK) begin
      upper_index_copy <= lowest_stale[4:3];
    end
  end

  assign lookup_upper_copy = upper_index_copy;

  // Copy index bit 2 for each half of the table
  for (genvar h = 0; h < 2; h++) begin : g_lookup_index_half
    logic index_copy;

    always_ff @(posedge clk) begin
      if (state_q == PICK) begin
        index_copy <= lowest_stale[2];
      end
    end

    assign lookup_half_copy[h] = index_copy;
  end

  // Write the instrument table
  always_comb begin
    table_write_valid = 1'b0;
    table_write_instrument = instrument_q;
    table_write_state = SYNCED;
    table_write_sequence = final_sequence + 32'd1;
    if (finish_go && verdict_q) begin
      table_write_valid = 1'b1;
    end else if (state_q == PROMOTE) begin
      table_write_valid = 1'b1;
      table_write_instrument = stale_index_q;
      table_write_state = RESYNC;
      table_write_sequence = lookup_sequence;
    end
  end

  // Raise status events and counts
  always_comb begin
    status_valid = 1'b0;
    status_instrument = instrument_q;
    status_code = 4'd4;
    status_sequence = register_q;
    if (overflow) begin
      status_valid = 1'b1;
      status_sequence = action_sequence;
    end else if (finish_go) begin
      status_valid = 1'b1;
      if (verdict_q) begin
        status_code = 4'd3;
        status_sequence = final_sequence;
      end
    end
  end

  assign resync_completed = finish_go && verdict_q;
  assign queue_overflow = overflow;

endmodule
