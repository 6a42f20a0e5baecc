module txs_scan_matrix #(
  parameter int DEPTH = 64
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [DEPTH-1:0]       insert,
  input  logic [DEPTH-1:0]       row,
  input  logic [DEPTH-1:0]       match,
  output logic [DEPTH*DEPTH-1:0] older,
  output logic [DEPTH*DEPTH-1:0] same
);

  // diagonal
  for (genvar i = 0; i < DEPTH; i++) begin : g_diagonal
    assign older[i*DEPTH + i] = 1'b0;
    assign same[i*DEPTH + i] = 1'b1;
  end

  // one bit pair for each pair of entries, stored in the row of the lower index
  for (genvar i = 0; i < DEPTH - 1; i++) begin : g_row
    logic row_clk;

    // a row changes only when its own entry or a higher one is inserted
    txs_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | row[i]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    for (genvar j = i + 1; j < DEPTH; j++) begin : g_column
      logic age_q;
      logic same_q;

      // age_q: entry i is older than entry j; a new entry is younger than every valid one
      always_ff @(posedge row_clk) begin
        age_q <= insert[j] | (age_q & ~insert[i]);
        same_q <= insert[j] ? match[i] : (insert[i] ? match[j] : same_q);
      end

      assign older[j*DEPTH + i] = age_q;
      assign older[i*DEPTH + j] = ~age_q;
      assign same[i*DEPTH + j] = same_q;
      assign same[j*DEPTH + i] = same_q;
    end
  end

endmodule
