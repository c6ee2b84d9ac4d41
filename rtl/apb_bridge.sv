// APB3 slave bridge

module apb_bridge (
  input  logic        pclk,
  input  logic        rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] HOLD    = 2'd1;
  localparam logic [1:0] REQUEST = 2'd2;
  localparam logic [1:0] RESPOND = 2'd3;

  logic [1:0]  state;
  logic        acknowledge_seen;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        setup_phase;
  logic        access_phase;

  sync_2ff u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign setup_phase = apb_psel && !apb_penable;
  assign access_phase = apb_psel && apb_penable;

  // Hold the transfer for the clk side
  always_ff @(posedge pclk) begin
    if (rst) begin
      request_address <= 12'd0;
      request_write <= 1'b0;
      request_wdata <= 32'd0;
    end else if (state == IDLE && setup_phase) begin
      request_address <= apb_paddr;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // Sequence the handshake
  always_ff @(posedge pclk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
      case (state)
        IDLE: begin
          if (setup_phase) begin
            if (acknowledge_seen) begin
              state <= HOLD;
            end else begin
              request <= 1'b1;
              state <= REQUEST;
            end
          end else if (access_phase) begin
            // Close an access phase whose setup phase fell in a reset, with an error and no register access.
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            state <= RESPOND;
          end
        end
        HOLD: begin
          if (!acknowledge_seen) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= response_error;
            prdata_q <= response_rdata;
            state <= RESPOND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Drop the response in the first cycle that the synchronized reset is seen,
  // since the registers clear only at the following edge. pready is also held to
  // the access phase, so that it stays low outside one whatever state the registers
  // power up in before the synchronized reset reaches them.
  assign apb_pready = pready_q && !rst && access_phase;
  assign apb_pslverr = pslverr_q && !rst;
  assign apb_prdata = prdata_q & {32{!rst}};

endmodule
