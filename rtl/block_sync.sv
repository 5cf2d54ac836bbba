// 16-to-66 gearbox with slip and the sync header lock of one PCS lane.
module block_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] word,         // bit 0 first in time
  output logic [65:0] block,
  output logic        block_valid,
  output logic        block_lock
);

  // WINDOW
  // The window holds the last 81 bits received, the newest at the top. A block starts at bit 'start' and is
  // complete once start is 15 or less.
  logic [80:0] window;
  logic [6:0]  start;
  logic        extract;
  logic        slip;

  always_ff @(posedge clk) begin
    window <= {word, window[80:16]};
  end

  assign extract = (start[6:4] == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 7'd81;
    end else if (extract) begin
      start <= start + 7'd50 + {6'd0, slip};
    end else begin
      start <= start - 7'd16 + {6'd0, slip};
    end
  end

  // BARREL SHIFT
  // The 16-way select is split into a coarse step of four bits and a fine step, one register stage each.
  logic [68:0] coarse;
  logic [1:0]  fine_select;
  logic        coarse_valid;

  always_ff @(posedge clk) begin
    coarse <= window[{3'd0, start[3:2], 2'd0} +: 69];
    fine_select <= start[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= extract & ~slip;
    end
  end

  always_ff @(posedge clk) begin
    block <= coarse[{5'd0, fine_select} +: 66];
  end

  // Blocks already in the shifter when a slip is taken were framed on the old boundary, so they are dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= coarse_valid & ~slip;
    end
  end

  // LOCK STATE
  // IEEE Std 802.3, Clause 49.2.13.2.2: lock after 64 valid headers in a row, lose it on 16 invalid
  // headers within a window of 64.
  logic       header_valid;
  logic [5:0] header_count;
  logic [3:0] invalid_count;
  logic       lock_lost;

  assign header_valid = block[0] ^ block[1];
  assign lock_lost = block_lock & ~header_valid & (invalid_count == 4'd15);
  assign slip = block_valid & ((~block_lock & ~header_valid) | lock_lost);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_lock <= 1'b0;
      header_count <= '0;
      invalid_count <= '0;
    end else if (block_valid) begin
      if (slip) begin
        block_lock <= 1'b0;
        header_count <= '0;
        invalid_count <= '0;
      end else if (header_count == 6'd63) begin
        block_lock <= 1'b1;
        header_count <= '0;
        invalid_count <= '0;
      end else begin
        header_count <= header_count + 1'b1;
        invalid_count <= invalid_count + {3'd0, ~header_valid};
      end
    end
  end

endmodule
