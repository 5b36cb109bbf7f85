// ============================================================================
// a2a_reset_sync.sv : reset synchronizer with asynchronous assertion
// ============================================================================

module a2a_reset_sync #(
  parameter int COPIES = 0,
  localparam int COPY_W = COPIES > 0 ? COPIES : 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic              rst_n_sync,
  output logic [COPY_W-1:0] rst_n_copy
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan drives the reset directly in test mode
  assign rst_n_sync = test_mode ? rst_n : stage[1];

  // Copies of the last stage, one for each distant load. Each falls with
  // rst_n and rises a cycle after the synchronizer's output. The keep stops
  // synthesis from merging the copies into one register.
  if (COPIES > 0) begin : g_copy
    for (genvar index = 0; index < COPIES; index++) begin : g_stage
      logic copy;

      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          copy <= 1'b0;
        end else begin
          copy <= stage[1];
        end
      end

      assign rst_n_copy[index] = test_mode ? rst_n : copy;
    end
  end else begin : g_no_copy
    assign rst_n_copy = 1'b0;
  end

endmodule
