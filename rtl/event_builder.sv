// Lane event builder and FIFO

module event_builder #(
  parameter bit [0:0] LANE = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         port_enable,

  input  logic         top_valid,
  input  logic [4:0]   top_instrument,
  input  logic [63:0]  top_bid,
  input  logic [63:0]  top_ask,

  input  logic         update_status_valid,
  input  logic [4:0]   update_status_instrument,
  input  logic [3:0]   update_status_code,
  input  logic [31:0]  update_status_sequence,

  input  logic         resync_status_valid,
  input  logic [4:0]   resync_status_instrument,
  input  logic [3:0]   resync_status_code,
  input  logic [31:0]  resync_status_sequence,

  output logic [2:0]   event_count,
  output logic         event_full,

  output logic         event_valid,
  input  logic         event_ready,
  output logic [127:0] event_data,
  output logic [7:0]   event_user
);

  localparam logic [1:0] TOP_OF_BOOK = 2'd0;
  localparam logic [1:0] BOOK_STATUS = 2'd1;

  logic         push;
  logic [127:0] push_data;
  logic [7:0]   push_user;
  logic         write;
  logic         pop;
  logic [2:0]   count_q;
  logic         head_valid_q;
  logic [1:0]   write_slot;
  logic         fifo_clk;

  logic [127:0] data_q [4];
  logic [7:0]   user_q [4];

  // Select the event to write
  // At most one source pushes in a cycle: the update events and the
  // resync events are written in different steps of the lane schedule.
  always_comb begin
    push = 1'b1;
    push_data = '0;
    push_user = {TOP_OF_BOOK, LANE, top_instrument};
    if (top_valid) begin
      push_data = {top_ask, top_bid};
    end else if (update_status_valid) begin
      push_data[35:0] = {update_status_code, update_status_sequence};
      push_user = {BOOK_STATUS, LANE, update_status_instrument};
    end else if (resync_status_valid) begin
      push_data[35:0] = {resync_status_code, resync_status_sequence};
      push_user = {BOOK_STATUS, LANE, resync_status_instrument};
    end else begin
      push = 1'b0;
    end
  end

  // Count the entries
  assign pop = event_valid && event_ready;
  assign write = push && (!event_full || pop);
  assign write_slot = pop ? 2'(count_q - 3'd1) : count_q[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 3'd0;
      head_valid_q <= 1'b0;
    end else if (write && !pop) begin
      count_q <= count_q + 3'd1;
      head_valid_q <= 1'b1;
    end else if (pop && !write) begin
      count_q <= count_q - 3'd1;
      head_valid_q <= count_q != 3'd1;
    end
  end

  assign event_count = count_q;
  assign event_full = count_q == 3'd4;

  // Shift the entries behind their clock gate, head in entry 0
  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (write | pop | rst),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        data_q[i] <= '0;
        user_q[i] <= '0;
      end else if (write && write_slot == 2'(i)) begin
        data_q[i] <= push_data;
        user_q[i] <= push_user;
      end else if (pop && i < 3) begin
        data_q[i] <= data_q[(i + 1) % 4];
        user_q[i] <= user_q[(i + 1) % 4];
      end
    end
  end

  // Drive the port
  assign event_valid = head_valid_q && port_enable;
  assign event_data = data_q[0];
  assign event_user = user_q[0];

endmodule
