// ============================================================================
// reset_sync.sv  APB reset, asynchronous assert and synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] release_stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : release_stages[1];

endmodule
