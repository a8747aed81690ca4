// Clock-domain side of the command and status handshakes, with the run configuration copy.
module sart_control_sync (
  input  logic        clk,
  input  logic        rst_n,                           // synchronized
  input  logic        pclk_reset_n,                    // pclk domain reset as seen in clk

  // COMMAND HANDSHAKE
  input  logic        cmd_req,
  input  logic        cmd_start,
  input  logic [7:0]  cmd_subsets,
  input  logic [7:0]  cmd_iterations,
  input  logic [7:0]  cmd_relax,
  output logic        cmd_ack,
  output logic        cmd_accepted,
  output logic        cmd_toggle,

  // ENGINE
  input  logic        engine_busy,
  input  logic        frame_error,
  input  logic [15:0] cycles,
  output logic        start,
  output logic [7:0]  subsets,
  output logic [7:0]  iterations,
  output logic [7:0]  relax,

  // STATUS HANDSHAKE
  output logic        status_req,
  output logic        status_busy,
  output logic        status_frame_error,
  output logic        status_toggle,
  output logic [15:0] status_cycles,
  input  logic        status_ack
);

  logic        pclk_reset;
  logic        req_sync;
  logic        ack_sync;

  logic        armed;
  logic        take;
  logic        accept;
  logic        ack_q;
  logic        accepted_q;
  logic        toggle_q;
  logic        start_q;
  logic        frame_error_q;
  logic [7:0]  subsets_q;
  logic [7:0]  iterations_q;
  logic [7:0]  relax_q;

  logic        busy_now;
  logic [18:0] status_now;
  logic [18:0] status_q;
  logic        status_req_q;
  logic        fresh;
  logic        send;

  // SYNCHRONIZERS
  // Not reset with this domain: after a clk reset the request must be seen at its
  // real level, since a request still high from before the reset is never taken.
  sart_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cmd_req),
    .q     (req_sync)
  );

  sart_sync u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_ack),
    .q     (ack_sync)
  );

  assign pclk_reset = !pclk_reset_n;

  // COMMAND
  assign busy_now = engine_busy | start_q;
  assign take     = rst_n & armed & req_sync & !ack_q & !pclk_reset;
  assign accept   = take & !busy_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      start_q       <= 1'b0;
      frame_error_q <= 1'b0;
    end else begin
      if (pclk_reset) begin
        armed <= 1'b0;
      end else if (!req_sync) begin
        armed <= 1'b1;
      end

      start_q <= accept & cmd_start;

      if (accept & cmd_start) begin
        frame_error_q <= 1'b0;
      end else if (frame_error) begin
        frame_error_q <= 1'b1;
      end
    end
  end

  // ANSWER
  // The pclk side takes the answer under its synchronized copy of the acknowledge, which can
  // still read high for two pclk edges after the acknowledge falls. The acknowledge and the
  // answer therefore stay as they are through a clk reset, until the request is seen low.
  always_ff @(posedge clk) begin
    if (pclk_reset) begin
      ack_q      <= 1'b0;
      accepted_q <= 1'b0;
      toggle_q   <= 1'b0;
    end else if (take) begin
      ack_q      <= 1'b1;
      accepted_q <= accept;
      if (accept & cmd_start) begin
        toggle_q <= !toggle_q;
      end
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  // The configuration is stable while the request is high
  always_ff @(posedge clk) begin
    if (accept & cmd_start) begin
      subsets_q    <= cmd_subsets;
      iterations_q <= cmd_iterations;
      relax_q      <= cmd_relax;
    end
  end

  assign cmd_ack      = ack_q;
  assign cmd_accepted = accepted_q;
  assign cmd_toggle   = toggle_q;
  assign start        = start_q;
  assign subsets      = subsets_q;
  assign iterations   = iterations_q;
  assign relax        = relax_q;

  // STATUS
  // A status is sent whenever it differs from the last one sent, and once after
  // each reset of either domain.
  assign status_now = {busy_now, frame_error_q, toggle_q, cycles};
  assign send       = !status_req_q & !ack_sync & (fresh | (status_now != status_q));

  // The status word is loaded only with a new request, once the acknowledge is seen low, and no
  // reset clears it, so that the pclk side never reads it changing under a request that it can
  // still see high.
  always_ff @(posedge clk) begin
    if (!rst_n | pclk_reset) begin
      status_req_q <= 1'b0;
      fresh        <= 1'b1;
    end else if (send) begin
      status_req_q <= 1'b1;
      fresh        <= 1'b0;
    end else if (status_req_q & ack_sync) begin
      status_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & !pclk_reset & send) begin
      status_q <= status_now;
    end
  end

  assign status_req         = status_req_q;
  assign status_busy        = status_q[18];
  assign status_frame_error = status_q[17];
  assign status_toggle      = status_q[16];
  assign status_cycles      = status_q[15:0];

endmodule
