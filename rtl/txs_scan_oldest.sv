module txs_scan_oldest #(
  parameter int DEPTH = 64
) (
  input  logic [DEPTH-1:0]       candidate,
  input  logic [DEPTH*DEPTH-1:0] older,
  output logic [DEPTH-1:0]       oldest
);

  // row j of older lists the entries that are older than entry j
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    assign oldest[j] = candidate[j] & ~|(candidate & older[j*DEPTH +: DEPTH]);
  end

endmodule
