// ============================================================================
// ipr_transpose.sv : row staging, transpose SRAMs and column buffer
// ============================================================================

module ipr_transpose #(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Row results
  input  logic                      w8_valid,
  input  logic                      w8_wide,
  input  logic [1:0]                w8_row,
  input  logic [15:0][15:0]         w8_data,
  input  logic                      w16_valid,
  input  logic                      w16_adst,
  input  logic                      w16_half,
  input  logic [1:0]                w16_row,
  input  logic [2*LANES-1:0][15:0]  w16_data,
  input  logic                      wq_valid,
  input  logic [1:0]                wq_row,
  input  logic [3:0][15:0]          wq0_data,
  input  logic [3:0][15:0]          wq1_data,

  // Four staged rows to the SRAM, one tile a cycle, from the cycle after
  // drain_next
  input  logic                      drain_next,
  input  logic                      drain_page,
  input  logic [5:0]                drain_addr,
  input  logic [1:0]                drain_size,
  output logic                      drain_busy,

  // A tile column into the column buffer, one word a cycle
  input  logic                      fill_start,
  input  logic                      fill_page,
  input  logic [5:0]                fill_addr,
  input  logic [1:0]                fill_size,
  output logic                      fill_busy,
  output logic                      fill_done,

  // Column sources of the gathers, a one-hot column for each group of four
  // rows
  input  logic [7:0][3:0]           c8_col,
  output logic [31:0][15:0]         c8_src,
  input  logic [7:0][3:0]           c16_col,
  output logic [31:0][15:0]         c16_src,
  output logic [3:0][3:0][15:0]     quad_tile
);

  localparam int G = LANES / 8;

  // Net16 lane k of a half lands in column (or row) PA/PB[k] and, for the
  // 32-point DCT, lane 8 + k in 31 minus that.
  function automatic logic [4:0] place(input logic half, input int k);
    logic [7:0][4:0] pa;
    logic [7:0][4:0] pb;
    pa = {5'd15, 5'd12, 5'd11, 5'd8, 5'd7, 5'd4, 5'd3, 5'd0};
    pb = {5'd14, 5'd13, 5'd10, 5'd9, 5'd6, 5'd5, 5'd2, 5'd1};
    return half ? pb[k] : pa[k];
  endfunction

  // ==========================================================================
  // Row staging: four rows of 32 values, one clock gate per value
  // ==========================================================================

  logic [31:0][15:0] stg_bus;
  logic [31:0]       stg_mask;
  logic [1:0]        stg_row;

  always_comb begin
    stg_bus  = '0;
    stg_mask = '0;
    stg_row  = w8_row;
    if (w8_valid) begin
      for (int c = 0; c < 16; c++) begin
        stg_bus[c]  = w8_data[c];
        stg_mask[c] = (c < 8) || w8_wide;
      end
    end
    if (w16_valid) begin
      stg_row = w16_row;
      for (int s = 0; s < G; s++) begin
        for (int k = 0; k < 8; k++) begin
          stg_bus[place((G == 2) ? 1'(s) : w16_half, k)]  = w16_data[16*s+k];
          stg_mask[place((G == 2) ? 1'(s) : w16_half, k)] = 1'b1;
          if (!w16_adst) begin
            stg_bus[5'd31 - place((G == 2) ? 1'(s) : w16_half, k)]  = w16_data[16*s+8+k];
            stg_mask[5'd31 - place((G == 2) ? 1'(s) : w16_half, k)] = 1'b1;
          end
        end
      end
    end
  end

  logic [3:0][31:0][15:0] stg_value;

  for (genvar r = 0; r < 4; r++) begin : g_stg_row
    for (genvar c = 0; c < 32; c++) begin : g_stg_col
      logic stg_clk;

      ipr_icg u_icg (
        .clk     (clk),
        .en      ((w8_valid || w16_valid) && stg_mask[c] && stg_row == 2'(r)),
        .test_en (scan_en),
        .gclk    (stg_clk)
      );

      always_ff @(posedge stg_clk) begin
        stg_value[r][c] <= stg_bus[c];
      end
    end
  end

  // ==========================================================================
  // 4x4 tile
  // ==========================================================================

  // A 4x4 block keeps its rows here until its columns go, apart from the
  // staging, so that later blocks never wait for it. Even rows come from
  // Net8, odd rows from Net16.
  logic [3:0][3:0][15:0] quad_value;

  for (genvar r = 0; r < 4; r++) begin : g_quad_row
    logic quad_clk;

    ipr_icg u_icg (
      .clk     (clk),
      .en      (wq_valid && wq_row[1] == 1'(r / 2)),
      .test_en (scan_en),
      .gclk    (quad_clk)
    );

    always_ff @(posedge quad_clk) begin
      quad_value[r] <= (r % 2 == 0) ? wq0_data : wq1_data;
    end
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  logic [1:0]        ram_ce;
  logic [1:0]        ram_we;
  logic [1:0][5:0]   ram_addr;
  logic [255:0]      ram_wdata;
  logic [1:0][255:0] ram_rdata;

  ipr_tram u_transpose_ram0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[0])
  );

  ipr_tram u_transpose_ram1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata),
    .rdata (ram_rdata[1])
  );

  function automatic logic [2:0] last_tile(input logic [1:0] size);
    case (size)
      2'd1:    return 3'd1;
      2'd2:    return 3'd3;
      default: return 3'd7;
    endcase
  endfunction

  // Tile column tc of a block starts at word tc * size / 4.
  function automatic logic [5:0] column_step(input logic [1:0] size, input logic [2:0] tc);
    case (size)
      2'd1:    return {2'b00, tc, 1'b0};
      2'd2:    return {1'b0, tc, 2'b00};
      default: return {tc, 3'b000};
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  // drain_first marks the first tile of a drain. The tile and its one-hot
  // select are registers that hold the tile being written, 0 in that first
  // cycle, so no select of the write word passes a mux.
  logic       drain_first;
  logic       drain_on;
  logic       drain_go;
  logic       drain_page_q;
  logic [5:0] drain_addr_q;
  logic [1:0] drain_size_q;
  logic [2:0] drain_tile;
  logic [2:1] drain_last;
  logic       page_now;
  logic [5:0] write_addr;

  assign drain_go   = drain_first | drain_on;
  assign page_now   = drain_first ? drain_page : drain_page_q;
  assign write_addr = (drain_first ? drain_addr : drain_addr_q)
                      + column_step(drain_first ? drain_size : drain_size_q, drain_tile);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_first <= 1'b0;
      drain_on    <= 1'b0;
      drain_tile  <= '0;
    end else begin
      drain_first <= drain_next;
      if (drain_first) begin
        drain_on <= 1'b1;
      end else if (drain_on) begin
        drain_on <= (drain_tile != {drain_last, 1'b1});
      end
      if (drain_next) begin
        drain_tile <= '0;
      end else if (drain_go) begin
        drain_tile <= drain_tile + 3'd1;
      end
    end
  end

  // Every last tile is odd, so bit 0 of drain_last and fill_last is not stored
  always_ff @(posedge clk) begin
    if (drain_first) begin
      drain_page_q <= drain_page;
      drain_addr_q <= drain_addr;
      drain_size_q <= drain_size;
      drain_last   <= 2'(last_tile(drain_size) >> 1);
    end
  end

  assign drain_busy = drain_on;

  // Select copies of the write word, one for each tile row of 64 bits: the
  // one-hot tile and the load of the row
  logic [3:0][7:0] tile_hot;
  logic [3:0]      tile_go;

  for (genvar r = 0; r < 4; r++) begin : g_tile_sel
    logic [7:0] tile_hot_copy;
    logic       tile_go_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        tile_hot_copy <= '0;
        tile_go_copy  <= 1'b0;
      end else begin
        if (drain_next) begin
          tile_hot_copy <= 8'd1;
        end else if (drain_go) begin
          tile_hot_copy <= {tile_hot_copy[6:0], 1'b0};
        end
        tile_go_copy <= drain_next | drain_first
                        | (drain_on & (drain_tile != {drain_last, 1'b1}));
      end
    end

    assign tile_hot[r] = tile_hot_copy;
    assign tile_go[r]  = tile_go_copy;
  end

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------

  logic       fill_on;
  logic [5:0] fill_addr_q;
  logic [2:0] fill_row;
  logic [2:1] fill_last;
  logic       read_on;
  logic       read_page;
  logic [2:0] read_row;
  logic [5:0] read_addr;
  logic [1:0] rd_page;

  // The page of a fill is held in the read pipeline's first page register,
  // which loads read_page every cycle.
  assign read_on   = fill_start | fill_on;
  assign read_row  = fill_start ? 3'd0 : fill_row;
  assign read_page = fill_start ? fill_page : rd_page[0];
  assign read_addr = (fill_start ? fill_addr : fill_addr_q) + {3'b000, read_row};

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_on  <= 1'b0;
      fill_row <= '0;
    end else if (fill_start) begin
      fill_on  <= 1'b1;
      fill_row <= 3'd1;
    end else if (fill_on) begin
      fill_on  <= (fill_row != {fill_last, 1'b1});
      fill_row <= fill_row + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_addr_q <= fill_addr;
      fill_last   <= 2'(last_tile(fill_size) >> 1);
    end
  end

  assign fill_busy = fill_on;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= '0;
      ram_we <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        ram_ce[i] <= (drain_go && page_now == 1'(i)) || (read_on && read_page == 1'(i));
        ram_we[i] <= drain_go && page_now == 1'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (drain_go && page_now == 1'(i)) begin
        ram_addr[i] <= write_addr;
      end else if (read_on && read_page == 1'(i)) begin
        ram_addr[i] <= read_addr;
      end
    end
    for (int r = 0; r < 4; r++) begin
      if (tile_go[r]) begin
        for (int c = 0; c < 4; c++) begin
          logic [31:0][15:0] row;
          logic [7:0]        hot;
          logic [15:0]       v;
          row = stg_value[r];
          hot = tile_hot[r];
          v   = '0;
          for (int t = 0; t < 8; t++) begin
            v = v | (row[4*t+c] & {16{hot[t]}});
          end
          ram_wdata[16*(4*r+c) +: 16] <= v;
        end
      end
    end
  end

  // ==========================================================================
  // Read data: SRAM, read register, column buffer
  // ==========================================================================

  // A read moves through the port register, the SRAM and the read register.
  logic [2:0]      rd_valid;
  logic [2:0][2:0] rd_row;
  logic [2:0]      rd_last;
  logic [255:0]    rd_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= {rd_valid[1:0], read_on};
    end
  end

  always_ff @(posedge clk) begin
    rd_page <= {rd_page[0], read_page};
    rd_row  <= {rd_row[1:0], read_row};
    rd_last <= {rd_last[1:0], fill_start ? (last_tile(fill_size) == 3'd0) : (fill_row == {fill_last, 1'b1})};
    if (rd_valid[1]) begin
      rd_word <= ram_rdata[rd_page[1]];
    end
  end

  // Four columns of up to 32 rows, one clock gate per tile row
  logic [3:0][31:0][15:0] rdx_value;

  for (genvar t = 0; t < 8; t++) begin : g_rdx
    logic rdx_clk;

    ipr_icg u_icg (
      .clk     (clk),
      .en      (rd_valid[2] && rd_row[2] == 3'(t)),
      .test_en (scan_en),
      .gclk    (rdx_clk)
    );

    for (genvar c = 0; c < 4; c++) begin : g_col
      always_ff @(posedge rdx_clk) begin
        for (int r = 0; r < 4; r++) begin
          rdx_value[c][4*t+r] <= rd_word[16*(4*r+c) +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= rd_valid[2] & rd_last[2];
    end
  end

  // ==========================================================================
  // Column sources
  // ==========================================================================

  function automatic logic [15:0] column_row(input logic [3:0][31:0][15:0] value,
                                             input logic [3:0] hot, input int e);
    logic [15:0] v;
    v = '0;
    for (int c = 0; c < 4; c++) begin
      logic [31:0][15:0] column;
      column = value[c];
      v      = v | (column[e] & {16{hot[c]}});
    end
    return v;
  endfunction

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      c8_src[e]  = column_row(rdx_value, c8_col[e/4], e);
      c16_src[e] = column_row(rdx_value, c16_col[e/4], e);
    end
  end

  assign quad_tile = quad_value;

endmodule
