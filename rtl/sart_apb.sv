// APB registers in the pclk domain with the pclk side of the command and status handshakes.
module sart_apb
  import sart_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,                         // synchronized
  input  logic        clk_reset_n,                     // clk domain reset as seen in pclk

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // COMMAND HANDSHAKE
  output logic        cmd_req,
  output logic        cmd_start,
  output logic [7:0]  subsets,
  output logic [7:0]  iterations,
  output logic [7:0]  relax,
  input  logic        cmd_ack,
  input  logic        cmd_accepted,
  input  logic        cmd_toggle,

  // STATUS HANDSHAKE
  input  logic        status_req,
  input  logic        status_busy,
  input  logic        status_frame_error,
  input  logic        status_toggle,
  input  logic [15:0] status_cycles,
  output logic        status_ack
);

  localparam logic [9:0] WORD_ID         = 10'd0;
  localparam logic [9:0] WORD_CTRL       = 10'd1;
  localparam logic [9:0] WORD_STATUS     = 10'd2;
  localparam logic [9:0] WORD_SUBSETS    = 10'd3;
  localparam logic [9:0] WORD_ITERATIONS = 10'd4;
  localparam logic [9:0] WORD_RELAX      = 10'd5;
  localparam logic [9:0] WORD_CYCLES     = 10'd6;

  localparam logic [31:0] IDENTITY = {16'h5341, 8'h01, 8'(LANES)};

  logic        clk_reset;
  logic        cmd_ack_sync;
  logic        status_req_sync;

  logic [9:0]  word;
  logic        decode;
  logic        start_write;
  logic        config_write;
  logic        start_refused;
  logic        config_refused;
  logic        readable;
  logic [31:0] read_value;

  logic        waiting;
  logic        cmd_req_q;
  logic        cmd_start_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic [7:0]  subsets_q;
  logic [7:0]  iterations_q;
  logic [7:0]  relax_q;
  logic        busy_q;
  logic        frame_error_q;
  logic [15:0] cycles_q;
  logic        toggle_q;
  logic        take_as_is;
  logic        status_ack_q;
  logic        status_match;

  // SYNCHRONIZERS
  // These two run through a pclk reset, so that the first cycle after it already
  // shows the clk side's real levels and no stale answer is taken for a new request.
  sart_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (cmd_ack),
    .q     (cmd_ack_sync)
  );

  sart_sync u_status_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (status_req),
    .q     (status_req_sync)
  );

  assign clk_reset = !clk_reset_n;

  // DECODE
  assign word           = apb_paddr[11:2];
  // A transfer is decoded in its first cycle that sees no reset, which is the access
  // phase when the setup phase fell inside the synchronized reset
  assign decode         = apb_psel & !waiting & !pready_q;
  assign start_write    = (word == WORD_CTRL) & apb_pwdata[0];
  assign config_write   = (word == WORD_SUBSETS) | (word == WORD_ITERATIONS) | (word == WORD_RELAX);
  assign start_refused  = clk_reset | busy_q | (subsets_q == 8'd0) | (iterations_q == 8'd0);
  assign config_refused = clk_reset | busy_q;

  always_comb begin
    readable   = 1'b1;
    read_value = 32'd0;
    case (word)
      WORD_ID:         read_value = IDENTITY;
      WORD_STATUS:     read_value = {29'd0, clk_reset, frame_error_q, busy_q & !clk_reset};
      WORD_SUBSETS:    read_value = {24'd0, subsets_q};
      WORD_ITERATIONS: read_value = {24'd0, iterations_q};
      WORD_RELAX:      read_value = {24'd0, relax_q};
      WORD_CYCLES:     read_value = {16'd0, cycles_q};
      default:         readable   = 1'b0;
    endcase
  end

  // TRANSFERS
  assign status_match = take_as_is | (status_toggle == toggle_q);

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      waiting       <= 1'b0;
      cmd_req_q     <= 1'b0;
      cmd_start_q   <= 1'b0;
      pready_q      <= 1'b0;
      pslverr_q     <= 1'b0;
      prdata_q      <= 32'd0;
      subsets_q     <= 8'd1;
      iterations_q  <= 8'd1;
      relax_q       <= 8'h80;
      busy_q        <= 1'b0;
      frame_error_q <= 1'b0;
      cycles_q      <= 16'd0;
      toggle_q      <= 1'b0;
      take_as_is    <= 1'b1;
      status_ack_q  <= 1'b0;
    end else begin
      pready_q <= 1'b0;

      // Status receive
      // A status is held back while a START waits for its answer, so that it is
      // judged against the toggle that the answer brings.
      if (clk_reset) begin
        status_ack_q <= 1'b0;
        busy_q       <= 1'b0;
        take_as_is   <= 1'b1;
      end else if (status_req_sync & !status_ack_q & !(waiting & cmd_start_q)) begin
        status_ack_q <= 1'b1;
        if (status_match) begin
          busy_q        <= status_busy;
          frame_error_q <= status_frame_error;
          cycles_q      <= status_cycles;
          toggle_q      <= status_toggle;
          take_as_is    <= 1'b0;
        end
      end else if (!status_req_sync & status_ack_q) begin
        status_ack_q <= 1'b0;
      end

      // Decode
      if (decode) begin
        pready_q  <= 1'b1;
        pslverr_q <= 1'b0;
        if (!apb_pwrite) begin
          pslverr_q <= !readable;
          prdata_q  <= read_value;
        end else if (start_write) begin
          if (start_refused) begin
            pslverr_q <= 1'b1;
          end else begin
            pready_q    <= 1'b0;
            waiting     <= 1'b1;
            cmd_start_q <= 1'b1;
            busy_q      <= 1'b1;
          end
        end else if (config_write) begin
          if (config_refused) begin
            pslverr_q <= 1'b1;
          end else begin
            pready_q    <= 1'b0;
            waiting     <= 1'b1;
            cmd_start_q <= 1'b0;
          end
        end else if (word != WORD_CTRL) begin
          pslverr_q <= 1'b1;
        end
      end

      // Command handshake
      if (clk_reset) begin
        cmd_req_q <= 1'b0;
        if (waiting) begin
          waiting   <= 1'b0;
          pready_q  <= 1'b1;
          pslverr_q <= 1'b1;
        end
      end else if (waiting & !cmd_req_q & !cmd_ack_sync) begin
        cmd_req_q <= 1'b1;
      end else if (waiting & cmd_req_q & cmd_ack_sync) begin
        cmd_req_q <= 1'b0;
        waiting   <= 1'b0;
        pready_q  <= 1'b1;
        pslverr_q <= !cmd_accepted;
        if (cmd_accepted & cmd_start_q) begin
          toggle_q      <= cmd_toggle;
          take_as_is    <= 1'b0;
          frame_error_q <= 1'b0;
        end
        if (cmd_accepted & (word == WORD_SUBSETS)) begin
          subsets_q <= apb_pwdata[7:0];
        end
        if (cmd_accepted & (word == WORD_ITERATIONS)) begin
          iterations_q <= apb_pwdata[7:0];
        end
        if (cmd_accepted & (word == WORD_RELAX)) begin
          relax_q <= apb_pwdata[7:0];
        end
      end
    end
  end

  assign apb_prdata  = prdata_q;
  // A transfer that meets the first cycle of a reset is not answered
  assign apb_pready  = pready_q & presetn;
  assign apb_pslverr = pslverr_q;

  assign cmd_req    = cmd_req_q;
  assign cmd_start  = cmd_start_q;
  assign subsets    = subsets_q;
  assign iterations = iterations_q;
  assign relax      = relax_q;
  assign status_ack = status_ack_q;

endmodule
