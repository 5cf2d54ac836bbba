// Two-entry staging buffer between one partition lane output and its deskew bank.
module lane_ingress (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic [65:0] in_block,
  input  logic        in_marker,
  input  logic        grant,         // registered beside the bank
  output logic        head_valid,
  output logic [65:0] head_block,
  output logic        head_marker,
  output logic        head_aged,     // head has waited 5 or more cycles
  output logic        next_valid,    // head_valid and head_aged of the next cycle
  output logic        next_aged,
  output logic        credit
);

  // LOCAL RESET
  // Keep stops synthesis from merging the twenty identical copies.
  logic reset_n_q;

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  logic        tail_valid;
  logic [65:0] tail_block;
  logic        tail_marker;
  logic [2:0]  wait_count;
  logic        head_keep;
  logic        tail_load;

  assign head_keep = head_valid & ~grant;
  assign tail_load = in_valid & (head_keep ^ tail_valid);
  assign next_valid = head_keep | tail_valid | in_valid;

  // HEAD ENTRY
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= next_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!head_keep) begin
      if (tail_valid) begin
        head_block <= tail_block;
        head_marker <= tail_marker;
      end else begin
        head_block <= in_block;
        head_marker <= in_marker;
      end
    end
  end

  // TAIL ENTRY
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      tail_valid <= 1'b0;
    end else if (head_keep) begin
      tail_valid <= tail_valid | in_valid;
    end else begin
      tail_valid <= tail_valid & in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tail_load) begin
      tail_block <= in_block;
      tail_marker <= in_marker;
    end
  end

  // WAIT COUNT
  always_ff @(posedge core_clk) begin
    if (!reset_n_q || !head_keep) begin
      wait_count <= '0;
    end else if (wait_count != 3'd7) begin
      wait_count <= wait_count + 3'd1;
    end
  end

  // Five cycles of wait, the blocked flag and two issue stages let an aged head win its
  // bank no later than its eighth cycle of waiting.
  assign head_aged = head_valid & wait_count[2] & (wait_count[1] | wait_count[0]);
  assign next_aged = head_keep & wait_count[2];

  // CREDIT RETURN
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      credit <= 1'b0;
    end else begin
      credit <= head_valid & grant;
    end
  end

endmodule
