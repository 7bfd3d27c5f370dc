// Held-value pointer crossing

module ptr_handshake #(
  parameter int WIDTH = 9
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_value,
  output logic             src_idle,
  output logic [WIDTH-1:0] src_held,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_value
);

  logic [WIDTH-1:0] hold_q;
  logic             req_q;
  logic             ack_sync;
  logic             req_sync;
  logic             ack_q;
  logic [WIDTH-1:0] dst_value_q;

  // Load a new value when the last one was acknowledged
  assign src_idle = (ack_sync == req_q);
  assign src_held = hold_q;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      hold_q <= '0;
      req_q <= 1'b0;
    end else if (src_idle && src_value != hold_q) begin
      hold_q <= src_value;
      req_q <= ~req_q;
    end
  end

  // Bring the request over
  sync_bit #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (req_q),
    .q     (req_sync)
  );

  // Capture the held value once per request
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_value_q <= '0;
      ack_q <= 1'b0;
    end else if (req_sync != ack_q) begin
      dst_value_q <= hold_q;
      ack_q <= req_sync;
    end
  end

  assign dst_value = dst_value_q;

  // Return the acknowledge
  sync_bit #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

endmodule
