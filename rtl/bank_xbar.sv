// Bank crossbar

module bank_xbar
  import gwadar_pkg::*;
#(
  parameter int XBAR_READ_LATENCY = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [NUM_LANES-1:0]              wr_valid,
  input  logic [NUM_LANES-1:0][2:0]         wr_bank,
  input  logic [NUM_LANES-1:0][8:0]         wr_addr,
  input  logic [NUM_LANES-1:0][63:0]        wr_data,
  input  logic [NUM_LANES-1:0][3:0]         wr_mask,
  input  logic [NUM_LANES-1:0]              wr_last,
  output logic [NUM_LANES-1:0]              wr_stall,
  output logic [NUM_LANES-1:0]              wr_retired,

  input  logic                              rd_valid,
  input  logic [2:0]                        rd_bank,
  input  logic [8:0]                        rd_addr,
  output logic                              rd_data_valid,
  output logic [63:0]                       rd_data,

  output logic [NUM_BANKS-1:0]              bank_men,
  output logic [NUM_BANKS-1:0]              bank_wen,
  output logic [NUM_BANKS-1:0]              bank_ren,
  output logic [NUM_BANKS-1:0][8:0]         bank_addr,
  output logic [NUM_BANKS-1:0][63:0]        bank_wdata,
  output logic [NUM_BANKS-1:0][63:0]        bank_bmask,
  input  logic [NUM_BANKS-1:0][63:0]        bank_rdata
);

  localparam int COLUMNS = 2;
  localparam int ROWS = NUM_BANKS / COLUMNS;
  localparam int RETURN_STAGES = XBAR_READ_LATENCY - 5;

  // Grant stage
  logic [NUM_LANES-1:0] grant;
  logic [NUM_LANES-1:0] read_hit;
  logic                 lane_clash;
  logic [NUM_LANES-1:0] grant_valid_q;
  logic [2:0]           grant_bank_q [NUM_LANES];
  logic [8:0]           grant_addr_q [NUM_LANES];
  logic [63:0]          grant_data_q [NUM_LANES];
  logic [3:0]           grant_mask_q [NUM_LANES];
  logic [NUM_LANES-1:0] grant_last_q;
  logic                 grant_read_q;
  logic [2:0]           grant_read_bank_q;
  logic [8:0]           grant_read_addr_q;

  // Array stage, one set per bank column and lane
  logic [NUM_LANES-1:0] array_valid_q [COLUMNS];
  logic [NUM_LANES-1:0] array_last_q [COLUMNS];
  logic [1:0]           array_row_q [COLUMNS][NUM_LANES];
  logic [8:0]           array_addr_q [COLUMNS][NUM_LANES];
  logic [63:0]          array_data_q [COLUMNS][NUM_LANES];
  logic [3:0]           array_mask_q [COLUMNS][NUM_LANES];
  logic [COLUMNS-1:0]   array_read_q;
  logic [1:0]           array_read_row_q [COLUMNS];
  logic [8:0]           array_read_addr_q [COLUMNS];
  logic [NUM_LANES-1:0] retired_q;

  // Read return
  logic [NUM_BANKS-1:0] read_done_q;
  logic [NUM_BANKS-1:0] read_held_q;
  logic                 read_any_q;
  logic [NUM_BANKS-1:0][63:0] read_pin_q;
  logic [63:0]          read_select;
  logic [RETURN_STAGES-1:0] return_valid_q;
  logic [63:0]          return_data_q [RETURN_STAGES];

  // Arbitrate: drain read, then lane 0, then lane 1
  assign read_hit[0] = rd_valid && (rd_bank == wr_bank[0]);
  assign read_hit[1] = rd_valid && (rd_bank == wr_bank[1]);
  assign lane_clash = wr_valid[0] && (wr_bank[0] == wr_bank[1]);
  assign grant[0] = wr_valid[0] && !read_hit[0];
  assign grant[1] = wr_valid[1] && !read_hit[1] && !lane_clash;
  assign wr_stall = wr_valid & ~grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid_q <= '0;
      grant_read_q <= 1'b0;
    end else begin
      grant_valid_q <= grant;
      grant_read_q <= rd_valid;
    end
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_grant
    always_ff @(posedge clk) begin
      if (grant[l]) begin
        grant_bank_q[l] <= wr_bank[l];
        grant_addr_q[l] <= wr_addr[l];
        grant_data_q[l] <= wr_data[l];
        grant_mask_q[l] <= wr_mask[l];
        grant_last_q[l] <= wr_last[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      grant_read_bank_q <= rd_bank;
      grant_read_addr_q <= rd_addr;
    end
  end

  // Split requests by bank column
  for (genvar k = 0; k < COLUMNS; k++) begin : g_column
    localparam logic COLUMN_ID = 1'(k);
    logic [NUM_LANES-1:0] lane_here;
    logic                 read_here;

    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
      assign lane_here[l] = grant_valid_q[l] && (grant_bank_q[l][2] == COLUMN_ID);

      always_ff @(posedge clk) begin
        if (lane_here[l]) begin
          array_row_q[k][l] <= grant_bank_q[l][1:0];
          array_addr_q[k][l] <= grant_addr_q[l];
          array_data_q[k][l] <= grant_data_q[l];
          array_mask_q[k][l] <= grant_mask_q[l];
          array_last_q[k][l] <= grant_last_q[l];
        end
      end
    end

    assign read_here = grant_read_q && (grant_read_bank_q[2] == COLUMN_ID);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        array_valid_q[k] <= '0;
        array_read_q[k] <= 1'b0;
      end else begin
        array_valid_q[k] <= lane_here;
        array_read_q[k] <= read_here;
      end
    end

    always_ff @(posedge clk) begin
      if (read_here) begin
        array_read_row_q[k] <= grant_read_bank_q[1:0];
        array_read_addr_q[k] <= grant_read_addr_q;
      end
    end
  end

  // Retire pulse is high while the last write sits in the bank pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retired_q <= '0;
    end else begin
      retired_q <= (array_valid_q[0] & array_last_q[0]) | (array_valid_q[1] & array_last_q[1]);
    end
  end

  assign wr_retired = retired_q;

  // Bank pin registers and DOUT capture, placed at each bank
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    localparam int K = b / ROWS;
    localparam logic [1:0] R = 2'(b % ROWS);

    logic       read_here;
    logic       lane0_here;
    logic       lane1_here;
    logic       men_q;
    logic       wen_q;
    logic       ren_q;
    logic [8:0] addr_q;
    logic [63:0] wdata_q;
    logic [3:0] mask_q;

    assign read_here = array_read_q[K] && (array_read_row_q[K] == R);
    assign lane0_here = array_valid_q[K][0] && (array_row_q[K][0] == R);
    assign lane1_here = array_valid_q[K][1] && (array_row_q[K][1] == R);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q <= 1'b0;
        wen_q <= 1'b0;
        ren_q <= 1'b0;
      end else begin
        men_q <= read_here || lane0_here || lane1_here;
        wen_q <= lane0_here || lane1_here;
        ren_q <= read_here;
      end
    end

    always_ff @(posedge clk) begin
      if (read_here) begin
        addr_q <= array_read_addr_q[K];
      end else if (lane0_here) begin
        addr_q <= array_addr_q[K][0];
      end else if (lane1_here) begin
        addr_q <= array_addr_q[K][1];
      end
      if (lane0_here) begin
        wdata_q <= array_data_q[K][0];
        mask_q <= array_mask_q[K][0];
      end else if (lane1_here) begin
        wdata_q <= array_data_q[K][1];
        mask_q <= array_mask_q[K][1];
      end
    end

    assign bank_men[b] = men_q;
    assign bank_wen[b] = wen_q;
    assign bank_ren[b] = ren_q;
    assign bank_addr[b] = addr_q;
    assign bank_wdata[b] = wdata_q;
    assign bank_bmask[b] = {{16{mask_q[3]}}, {16{mask_q[2]}}, {16{mask_q[1]}}, {16{mask_q[0]}}};

    // Capture DOUT on every edge, with no gate ahead of the flop; only the capture the cycle
    // after the read edge is selected
    always_ff @(posedge clk) begin
      read_pin_q[b] <= bank_rdata[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_q <= '0;
      read_held_q <= '0;
      read_any_q <= 1'b0;
    end else begin
      read_done_q <= bank_ren;
      read_held_q <= read_done_q;
      read_any_q <= |read_done_q;
    end
  end

  // Select the bank that was read
  always_comb begin
    read_select = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_select = read_select | (read_pin_q[b] & {64{read_held_q[b]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid_q <= '0;
    end else begin
      return_valid_q <= RETURN_STAGES'({return_valid_q, read_any_q});
    end
  end

  // Enable the return register from its own flop, since the held bits sit by the banks
  always_ff @(posedge clk) begin
    if (read_any_q) begin
      return_data_q[0] <= read_select;
    end
  end

  for (genvar s = 1; s < RETURN_STAGES; s++) begin : g_return
    always_ff @(posedge clk) begin
      if (return_valid_q[s - 1]) begin
        return_data_q[s] <= return_data_q[s - 1];
      end
    end
  end

  assign rd_data_valid = return_valid_q[RETURN_STAGES-1];
  assign rd_data = return_data_q[RETURN_STAGES-1];

endmodule
